// Sequencing of initialization, clear and flush. A clear, and every reset, holds the lanes and discards all
// in flight, sends the banks a two-cycle clear and waits until every bank has been busy and is idle again.
// A flush holds the lanes until lanes, crossbar and banks have drained, then sends a two-cycle flush and
// waits the same way. A clear stops a flush, and a flush during either sequence is ignored.
module control #(
    parameter LANES = 4
) (
    input  wire clk,
    input  wire rst,
    input  wire clear_cmd,
    input  wire flush_cmd,
    input  wire [LANES-1:0] lane_idle,
    input  wire crossbar_idle,
    input  wire [7:0] bank_idle,
    input  wire [7:0] bank_busy,
    output wire hold,
    output wire discard,
    output wire discard_start,
    output wire bank_clear,
    output wire bank_flush,
    output wire clear_running,
    output wire flush_running,
    output wire active
);

localparam [1:0] STEP_SETTLE = 2'd0;
localparam [1:0] STEP_START = 2'd1;
localparam [1:0] STEP_WAIT = 2'd2;

reg clearing;
reg flushing;
reg [1:0] step;
reg [2:0] count;
reg clear_start;
reg flush_start;
reg [7:0] bank_seen;
reg clear_begun;

wire all_idle = (&lane_idle) & crossbar_idle & (&bank_idle);
wire banks_done = (&bank_seen) & ~(|bank_busy);

// A clear discards for two cycles before the banks start. A flush waits for eight quiet cycles in a row,
// because a beat that transferred as lane_ready fell shows in the lane's idle only a few cycles later.
wire [2:0] settle_last = clearing ? 3'd1 : 3'd7;

// Marks the first cycle of a clear, also of one started again during a clear, so that the lanes
// invalidate their kept map entries once and a lookup answered later in the clear fills its context.
always @(posedge clk) begin
    clear_begun <= rst | clear_cmd;
end

always @(posedge clk) begin
    if (rst) begin
        clearing <= 1'b1;
        flushing <= 1'b0;
        step <= STEP_SETTLE;
        count <= 3'd0;
        clear_start <= 1'b0;
        flush_start <= 1'b0;
        bank_seen <= 8'd0;
    end else if (clear_cmd) begin
        clearing <= 1'b1;
        flushing <= 1'b0;
        step <= STEP_SETTLE;
        count <= 3'd0;
        clear_start <= 1'b0;
        flush_start <= 1'b0;
    end else if (flush_cmd & ~clearing & ~flushing) begin
        flushing <= 1'b1;
        step <= STEP_SETTLE;
        count <= 3'd0;
    end else if (clearing | flushing) begin
        case (step)
            STEP_SETTLE: begin
                if (flushing & ~all_idle) begin
                    count <= 3'd0;
                end else if (count == settle_last) begin
                    step <= STEP_START;
                    count <= 3'd0;
                    clear_start <= clearing;
                    flush_start <= flushing;
                end else begin
                    count <= count + 3'd1;
                end
            end
            STEP_START: begin
                if (count == 3'd1) begin
                    step <= STEP_WAIT;
                    count <= 3'd0;
                    clear_start <= 1'b0;
                    flush_start <= 1'b0;
                    bank_seen <= 8'd0;
                end else begin
                    count <= count + 3'd1;
                end
            end
            default: begin
                bank_seen <= bank_seen | bank_busy;
                if (banks_done) begin
                    clearing <= 1'b0;
                    flushing <= 1'b0;
                    step <= STEP_SETTLE;
                end
            end
        endcase
    end
end

assign hold = clearing | flushing;
assign discard = clearing;
assign discard_start = clear_begun;
assign bank_clear = clear_start;
assign bank_flush = flush_start;
assign clear_running = clearing;
assign flush_running = flushing;
assign active = clearing | flushing;

endmodule
