// Crossbar from the lanes' update ports to the eight banks.
// Each lane's updates enter a two-entry buffer whose ready is a register. Each bank is offered the
// head of one lane a cycle, chosen round-robin among the lanes whose head is for that bank, and
// registers it in its own input stage. The choice is made a cycle ahead and registered, so the
// offer to a bank is a select of registers and no grant waits for an answer within the cycle.
module crossbar #(
    parameter LANES = 4
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 enabled,
    input  wire                 discard,
    input  wire [LANES-1:0]     in_valid,
    output wire [LANES-1:0]     in_ready,
    input  wire [LANES*3-1:0]   in_bank,
    input  wire [LANES*8-1:0]   in_addr,
    input  wire [LANES*23-1:0]  in_tag,
    input  wire [LANES*128-1:0] in_p,
    input  wire [LANES*128-1:0] in_q,
    output wire [7:0]           out_valid,
    input  wire [7:0]           out_ready,
    output wire [8*8-1:0]       out_addr,
    output wire [8*23-1:0]      out_tag,
    output wire [8*128-1:0]     out_p,
    output wire [8*128-1:0]     out_q,
    output wire                 idle,
    output wire                 active
);

// Update word {addr, tag, p, q}
localparam WIDTH = 287;

// Lane-side buffers
reg [LANES-1:0]       head_valid;
reg [LANES*3-1:0]     head_bank;
reg [LANES*WIDTH-1:0] head_data;
reg [LANES-1:0]       tail_valid;
reg [LANES*3-1:0]     tail_bank;
reg [LANES*WIDTH-1:0] tail_data;
reg [LANES-1:0]       ready_reg;

// Bank side
reg [8*LANES-1:0]     select;
reg [8*LANES-1:0]     last;
reg                   idle_reg;

// Next state
reg [7:0]             offer;
reg [7:0]             load;
reg [8*WIDTH-1:0]     out_data;
reg [LANES-1:0]       pop;
reg [LANES-1:0]       arrive;
reg [LANES-1:0]       head_free;
reg [LANES-1:0]       head_load;
reg [LANES-1:0]       tail_load;
reg [LANES-1:0]       head_next_valid;
reg [LANES-1:0]       tail_next_valid;
reg [LANES*3-1:0]     head_next_bank;
reg [LANES*WIDTH-1:0] in_data;
reg [8*LANES-1:0]     last_next;
reg [8*LANES-1:0]     select_next;
reg [LANES-1:0]       request;
reg [LANES-1:0]       later;
reg [LANES-1:0]       pool;
reg [LANES-1:0]       pick;
reg                   found;
reg [WIDTH-1:0]       word;
integer               b;
integer               l;

// Transfers to the banks and pops of the lane heads
always @(*) begin
    for (b = 0; b < 8; b = b + 1) begin
        offer[b] = |select[b*LANES +: LANES];
        load[b] = offer[b] & out_ready[b];
    end
    for (l = 0; l < LANES; l = l + 1) begin
        pop[l] = 1'b0;
        for (b = 0; b < 8; b = b + 1) begin
            pop[l] = pop[l] | (select[b*LANES + l] & load[b]);
        end
    end
end

// Lane-side buffer advance
always @(*) begin
    for (l = 0; l < LANES; l = l + 1) begin
        in_data[l*WIDTH +: WIDTH] = {in_addr[l*8 +: 8], in_tag[l*23 +: 23], in_p[l*128 +: 128], in_q[l*128 +: 128]};
        arrive[l] = in_valid[l] & in_ready[l];
        head_free[l] = ~head_valid[l] | pop[l];
        head_load[l] = head_free[l] & (tail_valid[l] | arrive[l]);
        tail_load[l] = arrive[l] & (tail_valid[l] | ~head_free[l]);
        head_next_valid[l] = ~discard & (head_free[l] ? (tail_valid[l] | arrive[l]) : 1'b1);
        tail_next_valid[l] = ~discard & (head_free[l] ? (tail_valid[l] & arrive[l]) : (tail_valid[l] | arrive[l]));
        if (~head_free[l]) begin
            head_next_bank[l*3 +: 3] = head_bank[l*3 +: 3];
        end else if (tail_valid[l]) begin
            head_next_bank[l*3 +: 3] = tail_bank[l*3 +: 3];
        end else begin
            head_next_bank[l*3 +: 3] = in_bank[l*3 +: 3];
        end
    end
end

// Round-robin choice for the next cycle
// Lanes after the one that loaded last come first, and among them the lowest index.
always @(*) begin
    for (b = 0; b < 8; b = b + 1) begin
        last_next[b*LANES +: LANES] = load[b] ? select[b*LANES +: LANES] : last[b*LANES +: LANES];
        for (l = 0; l < LANES; l = l + 1) begin
            request[l] = head_next_valid[l] & (head_next_bank[l*3 +: 3] == b[2:0]);
        end
        later[0] = 1'b0;
        for (l = 1; l < LANES; l = l + 1) begin
            later[l] = later[l-1] | last_next[b*LANES + l - 1];
        end
        pool = (|(request & later)) ? (request & later) : request;
        pick = {LANES{1'b0}};
        found = 1'b0;
        for (l = 0; l < LANES; l = l + 1) begin
            if (pool[l] & ~found) begin
                pick[l] = 1'b1;
                found = 1'b1;
            end
        end
        select_next[b*LANES +: LANES] = pick;
    end
end

// Bank-side select
always @(*) begin
    for (b = 0; b < 8; b = b + 1) begin
        word = {WIDTH{1'b0}};
        for (l = 0; l < LANES; l = l + 1) begin
            word = word | ({WIDTH{select[b*LANES + l]}} & head_data[l*WIDTH +: WIDTH]);
        end
        out_data[b*WIDTH +: WIDTH] = word;
    end
end

// Control registers
always @(posedge clk) begin
    if (rst) begin
        head_valid <= {LANES{1'b0}};
        tail_valid <= {LANES{1'b0}};
        ready_reg <= {LANES{1'b0}};
        select <= {8*LANES{1'b0}};
        last <= {8*LANES{1'b0}};
        idle_reg <= 1'b1;
    end else begin
        head_valid <= head_next_valid;
        tail_valid <= tail_next_valid;
        ready_reg <= {LANES{~discard}} & ~tail_next_valid;
        select <= select_next;
        last <= last_next;
        idle_reg <= ~(|head_next_valid);
    end
end

// Data registers
always @(posedge clk) begin
    for (l = 0; l < LANES; l = l + 1) begin
        if (head_load[l]) begin
            head_bank[l*3 +: 3] <= tail_valid[l] ? tail_bank[l*3 +: 3] : in_bank[l*3 +: 3];
            head_data[l*WIDTH +: WIDTH] <= tail_valid[l] ? tail_data[l*WIDTH +: WIDTH] : in_data[l*WIDTH +: WIDTH];
        end
        if (tail_load[l]) begin
            tail_bank[l*3 +: 3] <= in_bank[l*3 +: 3];
            tail_data[l*WIDTH +: WIDTH] <= in_data[l*WIDTH +: WIDTH];
        end
    end
end

// Outputs
genvar k;

generate
    for (k = 0; k < 8; k = k + 1) begin : gen_out
        assign out_addr[k*8 +: 8] = out_data[k*WIDTH + 279 +: 8];
        assign out_tag[k*23 +: 23] = out_data[k*WIDTH + 256 +: 23];
        assign out_p[k*128 +: 128] = out_data[k*WIDTH + 128 +: 128];
        assign out_q[k*128 +: 128] = out_data[k*WIDTH +: 128];
    end
endgenerate

assign in_ready = ready_reg & {LANES{enabled}};
assign out_valid = offer;
assign idle = idle_reg;
assign active = discard | (|in_valid) | (|head_valid);

endmodule
