// Report unit: the banks' reports go through one queue of eight to the report port.
// A grant register offers ready to one bank a cycle, round-robin among the banks with a report and
// only while the queue will have room for it. The queue head moves into an output register with a
// skid register behind it, so rpt_ready goes into those two registers and nowhere else.
module report (
    input  wire         clk,
    input  wire         rst,
    input  wire         enabled,
    input  wire [7:0]   bank_valid,
    output wire [7:0]   bank_ready,
    input  wire [8*64-1:0] bank_data,
    output wire         rpt_valid,
    input  wire         rpt_ready,
    output wire [63:0]  rpt_data,
    output wire         event_valid,
    output wire [1:0]   event_kind,
    output wire         event_p,
    output wire         event_q,
    output wire         active
);

// Stored report {kind, p, q, count, period, stripe, sector}, without the reserved bits
localparam WIDTH = 42;

reg [7:0]         grant;
reg [7:0]         last;
reg [8*WIDTH-1:0] entries;
reg [2:0]         write_pointer;
reg [2:0]         read_pointer;
reg [3:0]         count;
reg               out_valid;
reg [WIDTH-1:0]   out_word;
reg               skid_valid;
reg [WIDTH-1:0]   skid_word;
reg               event_valid_reg;
reg [1:0]         event_kind_reg;
reg               event_p_reg;
reg               event_q_reg;

reg [WIDTH-1:0]   incoming_word;
reg [WIDTH-1:0]   head_word;
reg [7:0]         later;
reg [7:0]         pool;
reg [7:0]         grant_next;
reg               found;
integer           b;

// Bank side
wire [7:0] take = bank_valid & bank_ready;
wire incoming = |take;
wire queue_pop = (count != 4'd0) & ~skid_valid;
wire [3:0] count_next = count + {3'd0, incoming} - {3'd0, queue_pop};
wire [7:0] last_next = incoming ? take : last;

always @(*) begin
    incoming_word = {WIDTH{1'b0}};
    for (b = 0; b < 8; b = b + 1) begin
        incoming_word = incoming_word | ({WIDTH{grant[b]}} & {bank_data[b*64 + 56 +: 8], bank_data[b*64 +: 34]});
    end
end

// Round-robin grant for the next cycle
// Banks after the one taken last come first, so a bank that was just taken comes last.
always @(*) begin
    later[0] = 1'b0;
    for (b = 1; b < 8; b = b + 1) begin
        later[b] = later[b-1] | last_next[b-1];
    end
    pool = (|(bank_valid & later)) ? (bank_valid & later) : bank_valid;
    grant_next = 8'd0;
    found = 1'b0;
    for (b = 0; b < 8; b = b + 1) begin
        if (pool[b] & ~found) begin
            grant_next[b] = 1'b1;
            found = 1'b1;
        end
    end
    if (count_next[3]) begin
        grant_next = 8'd0;
    end
end

// Queue
always @(*) begin
    head_word = {WIDTH{1'b0}};
    for (b = 0; b < 8; b = b + 1) begin
        head_word = head_word | ({WIDTH{read_pointer == b[2:0]}} & entries[b*WIDTH +: WIDTH]);
    end
end

always @(posedge clk) begin
    for (b = 0; b < 8; b = b + 1) begin
        if (incoming & (write_pointer == b[2:0])) begin
            entries[b*WIDTH +: WIDTH] <= incoming_word;
        end
    end
end

// Output register and skid register
wire out_free = ~out_valid | rpt_ready;

always @(posedge clk) begin
    if (out_free & skid_valid) begin
        out_word <= skid_word;
    end else if (out_free & queue_pop) begin
        out_word <= head_word;
    end
    if (~out_free & queue_pop) begin
        skid_word <= head_word;
    end
end

// Events toward the status register
always @(posedge clk) begin
    if (incoming) begin
        event_kind_reg <= incoming_word[41:40];
        event_p_reg <= incoming_word[39];
        event_q_reg <= incoming_word[38];
    end
end

// Control registers
always @(posedge clk) begin
    if (rst) begin
        grant <= 8'd0;
        last <= 8'd0;
        write_pointer <= 3'd0;
        read_pointer <= 3'd0;
        count <= 4'd0;
        out_valid <= 1'b0;
        skid_valid <= 1'b0;
        event_valid_reg <= 1'b0;
    end else begin
        grant <= grant_next;
        last <= last_next;
        write_pointer <= write_pointer + {2'd0, incoming};
        read_pointer <= read_pointer + {2'd0, queue_pop};
        count <= count_next;
        out_valid <= out_free ? (skid_valid | queue_pop) : 1'b1;
        skid_valid <= ~out_free & (skid_valid | queue_pop);
        event_valid_reg <= incoming;
    end
end

assign bank_ready = grant & {8{enabled}};
assign rpt_valid = out_valid;
assign rpt_data = {out_word[41:34], 22'd0, out_word[33:0]};
assign event_valid = event_valid_reg;
assign event_kind = event_kind_reg;
assign event_p = event_p_reg;
assign event_q = event_q_reg;
assign active = (|bank_valid) | (|grant) | (count != 4'd0) | out_valid | skid_valid;

endmodule
