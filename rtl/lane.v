// Drive-read lane. Beats of up to twelve interleaved drive streams are registered at the pins,
// folded to a 128-bit term in two stages and XORed into their drive's context, so each 512-byte
// sector ends as a 128-bit signature. A closed sector waits in the close queue for its map entry,
// then passes the update queue and leaves as P and Q products towards the crossbar.
module lane #(
    parameter LANE = 0,
    parameter LANES = 4
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         rst_ready,
    input  wire         scan_en,
    input  wire         lane_valid,
    input  wire [511:0] lane_data,
    input  wire [39:0]  lane_tag,
    output wire         lane_ready,
    input  wire         hold,
    input  wire         discard,
    input  wire         discard_start,
    output wire         map_req_valid,
    input  wire         map_req_ready,
    output wire [5:0]   map_req_drive,
    output wire [5:0]   map_req_row,
    output wire [3:0]   map_req_context,
    input  wire         map_rsp_valid,
    input  wire [3:0]   map_rsp_context,
    input  wire [15:0]  map_rsp_entry,
    input  wire         map_invalidate,
    output wire         upd_valid,
    input  wire         upd_ready,
    output wire [2:0]   upd_bank,
    output wire [7:0]   upd_addr,
    output wire [22:0]  upd_tag,
    output wire [127:0] upd_p,
    output wire [127:0] upd_q,
    output wire         drop_sequence,
    output wire         drop_foreign,
    output wire         drop_busy,
    output wire         drop_overflow,
    output wire         idle
);

// Ready towards the DMA engine
// The threshold compare stays a separate cone on the count bits, because the B0 respin changes it.
wire [3:0] close_count;
wire below_threshold = close_count < 4'd3;

reg ready;
reg ready_prev;

always @(posedge clk) begin
    if (rst_ready) begin
        ready <= 1'b0;
        ready_prev <= 1'b0;
    end else begin
        ready <= ~hold & below_threshold;
        ready_prev <= ready;
    end
end

assign lane_ready = ready;

// Input registers at the pins
// B0 moves the second input of this gate from ready to ready_prev.
wire accept = lane_valid & ready;

wire clk_input;
clock_gate u_gate_input (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gclk(clk_input)
);

reg [511:0] input_data;
reg [39:0] input_tag;

always @(posedge clk_input) begin
    input_data <= lane_data;
    input_tag <= lane_tag;
end

reg input_valid;

always @(posedge clk) begin
    if (rst)
        input_valid <= 1'b0;
    else
        input_valid <= accept;
end

// Lane clock gate
wire context_active;
wire queue_active;
wire multiply_active;
wire busy = accept | input_valid | context_active | queue_active | multiply_active;

reg gate_enable;

// The ready change term also keeps ready_prev loaded for the B0 qualifier
always @(posedge clk) begin
    gate_enable <= rst | busy | hold | discard | map_invalidate | (ready ^ ready_prev);
end

wire clk_lane;
clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gclk(clk_lane)
);

// Idle towards control and the shared clock gate
// It runs on the free clock, so a beat that has just been taken clears it in the next cycle.
reg lane_idle;

always @(posedge clk) begin
    lane_idle <= ~rst & ~busy;
end

assign idle = lane_idle;

// Discard and map replies
// discard_first is high in the first cycle of discarding, and again when a clear starts anew during one.
// The control's start pulse is missed while this lane's gate is shut, and the rising discard then marks it.
reg discarding;
reg discard_first;
reg response_valid;
reg [3:0] response_context;
reg [11:0] response_entry;

always @(posedge clk_lane) begin
    if (rst) begin
        discarding <= 1'b0;
        discard_first <= 1'b0;
        response_valid <= 1'b0;
    end else begin
        discarding <= discard;
        discard_first <= discard_start | (discard & ~discarding);
        response_valid <= map_rsp_valid;
    end
end

// Stripe bits [11:8] of the entry are not used
always @(posedge clk_lane) begin
    response_context <= map_rsp_context;
    response_entry <= map_rsp_entry[11:0];
end

// Fold and chunk location
wire [127:0] term;
wire [5:0] row;
wire [18:0] period;

lane_fold u_fold (
    .clk(clk_lane),
    .data(input_data),
    .beat(input_tag[2:0]),
    .term(term)
);

lane_locate u_locate (
    .clk(clk_lane),
    .chunk(input_tag[33:10]),
    .row(row),
    .period(period)
);

// Contexts
wire close_request;
wire [127:0] close_signature;
wire [6:0] close_sector;
wire [18:0] close_period;
wire [3:0] close_context;
wire [11:0] close_entry;
wire close_waiting;

lane_context #(
    .LANE(LANE),
    .LANES(LANES)
) u_context (
    .clk(clk_lane),
    .rst(rst),
    .scan_en(scan_en),
    .discarding(discarding),
    .discard_first(discard_first),
    .input_valid(input_valid),
    .input_drive(input_tag[39:34]),
    .input_sector(input_tag[9:3]),
    .input_beat(input_tag[2:0]),
    .row(row),
    .period(period),
    .term(term),
    .response_valid(response_valid),
    .response_context(response_context),
    .response_entry(response_entry),
    .map_invalidate(map_invalidate),
    .map_req_valid(map_req_valid),
    .map_req_ready(map_req_ready),
    .map_req_drive(map_req_drive),
    .map_req_row(map_req_row),
    .map_req_context(map_req_context),
    .close_request(close_request),
    .close_signature(close_signature),
    .close_sector(close_sector),
    .close_period(close_period),
    .close_context(close_context),
    .close_entry(close_entry),
    .close_waiting(close_waiting),
    .drop_sequence(drop_sequence),
    .drop_foreign(drop_foreign),
    .drop_busy(drop_busy),
    .active(context_active)
);

// Close and update queues
wire update_available;
wire update_pop;
wire [127:0] update_signature;
wire [6:0] update_sector;
wire [18:0] update_period;
wire [11:0] update_entry;

lane_queue u_queue (
    .clk(clk_lane),
    .rst(rst),
    .scan_en(scan_en),
    .discarding(discarding),
    .close_request(close_request),
    .close_signature(close_signature),
    .close_sector(close_sector),
    .close_period(close_period),
    .close_context(close_context),
    .close_entry(close_entry),
    .close_waiting(close_waiting),
    .response_valid(response_valid),
    .response_context(response_context),
    .response_entry(response_entry),
    .close_count(close_count),
    .drop_overflow(drop_overflow),
    .update_available(update_available),
    .update_pop(update_pop),
    .update_signature(update_signature),
    .update_sector(update_sector),
    .update_period(update_period),
    .update_entry(update_entry),
    .active(queue_active)
);

// Coefficients, hash and products
lane_multiply u_multiply (
    .clk(clk_lane),
    .rst(rst),
    .discarding(discarding),
    .update_available(update_available),
    .update_pop(update_pop),
    .update_signature(update_signature),
    .update_sector(update_sector),
    .update_period(update_period),
    .update_entry(update_entry),
    .upd_valid(upd_valid),
    .upd_ready(upd_ready),
    .upd_bank(upd_bank),
    .upd_addr(upd_addr),
    .upd_tag(upd_tag),
    .upd_p(upd_p),
    .upd_q(upd_q),
    .active(multiply_active)
);

endmodule
