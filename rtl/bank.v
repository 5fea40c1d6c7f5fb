// Bank of open stripe-sector entries, with its P, Q and state memories on one single-port schedule.
// An update waits in the issue stage until the port is free, reads its entry, and the read data is
// XORed, compared and registered in the write stage, which writes the result one cycle later.
// Updates for the entry that waits in the issue stage are merged into it, so a run of members of one
// stripe-sector costs one cycle each. Walk, flush and clear steps take the port when updates leave it free.
module bank #(
    parameter BANK = 0
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         upd_valid,
    output wire         upd_ready,
    input  wire [7:0]   upd_addr,
    input  wire [22:0]  upd_tag,
    input  wire [127:0] upd_p,
    input  wire [127:0] upd_q,
    input  wire         clear,
    input  wire         flush,
    input  wire [15:0]  walk_interval,
    output wire         busy,
    output wire         rpt_valid,
    input  wire         rpt_ready,
    output wire [63:0]  rpt_data,
    output wire         retire,
    output wire         idle
);

localparam [2:0] BANK_INDEX = BANK;

localparam [1:0] KIND_UPDATE = 2'd0;
localparam [1:0] KIND_WALK = 2'd1;
localparam [1:0] KIND_FLUSH = 2'd2;

localparam [1:0] REPORT_MISMATCH = 2'd0;
localparam [1:0] REPORT_COLLISION = 2'd1;
localparam [1:0] REPORT_COUNT = 2'd2;
localparam [1:0] REPORT_INCOMPLETE = 2'd3;

// Free-clock registers
reg         gate_enable;
reg [15:0]  walk_elapsed;
reg         walk_due;
wire        bank_clk;

// Input stage
reg         input_valid;
reg [7:0]   input_addr;
reg [22:0]  input_tag;
reg [127:0] input_p;
reg [127:0] input_q;

// Issue stage
reg         issue_valid;
reg [7:0]   issue_addr;
reg [22:0]  issue_tag;
reg [3:0]   issue_count;
reg [127:0] issue_p;
reg [127:0] issue_q;
reg         same_entry;

// Read stage
reg         read_valid;
reg [1:0]   read_kind;
reg [7:0]   read_addr;
reg [22:0]  read_tag;
reg [3:0]   read_count;
reg [127:0] read_p;
reg [127:0] read_q;

// Write stage
reg         write_valid;
reg         write_store;
reg         write_stay;
reg         write_retire;
reg         write_error;
reg         write_collide;
reg         write_keep;
reg         write_drop;
reg [7:0]   write_addr;
reg [22:0]  write_tag;
reg [3:0]   write_count;
reg [4:0]   write_sum;
reg [127:0] write_p;
reg [127:0] write_q;

// Report slot
reg         head_valid;
reg [38:0]  head_word;
reg         tail_valid;
reg [38:0]  tail_word;

// Sequencing
reg         ready_reg;
reg         busy_reg;
reg         idle_reg;
reg         retire_reg;
reg         clearing;
reg         flushing;
reg [7:0]   sweep_addr;
reg [7:0]   walk_addr;

// Memory outputs
wire [127:0] p_rdata;
wire [127:0] q_rdata;
wire [31:0]  state_rdata;

// Outcome, decided in the read stage from the read data
wire [3:0] stored_count = state_rdata[26:23];
wire [22:0] stored_tag = state_rdata[22:0];
wire stored_touched = state_rdata[27];
wire stored_free = stored_count == 4'd0;
wire stored_match = stored_tag == read_tag;
wire [4:0] read_sum = {1'b0, stored_count} + {1'b0, read_count};
wire read_update = read_valid & (read_kind == KIND_UPDATE);
wire read_walk = read_valid & (read_kind == KIND_WALK);
wire read_flush = read_valid & (read_kind == KIND_FLUSH);
wire read_open = stored_free | stored_match;
wire next_stay = read_update & read_open & (read_sum < 5'd10);
wire next_retire = read_update & read_open & (read_sum == 5'd10);
wire next_error = read_update & read_open & (read_sum > 5'd10);
wire next_collide = read_update & ~read_open;
wire next_keep = read_walk & ~stored_free & stored_touched;
wire next_drop = ~stored_free & ((read_walk & ~stored_touched) | read_flush);
wire next_store = next_stay | next_retire | next_error | next_keep | next_drop;

// Write stage
wire keep_entry = write_stay | write_keep;
wire p_nonzero = |write_p;
wire q_nonzero = |write_q;

// Report word {kind, p, q, count, addr, tag}
wire report_push = ~clear & (write_collide | write_error | (write_retire & (p_nonzero | q_nonzero)) | write_drop);
wire report_flags = write_retire | write_error;
wire [1:0] report_kind = write_collide ? REPORT_COLLISION : (write_error ? REPORT_COUNT : (write_drop ? REPORT_INCOMPLETE : REPORT_MISMATCH));
wire [3:0] report_count = write_collide ? write_count : (write_sum[4] ? 4'd15 : write_sum[3:0]);
wire [38:0] report_word = {report_kind, report_flags & p_nonzero, report_flags & q_nonzero, report_count, write_addr, write_tag};

// Port schedule
// An operation that may report starts only while the slot, the read stage and the write stage
// together hold at most one report, so the two-entry slot never overflows.
wire slot_room = ~tail_valid & ~(head_valid & read_valid) & ~(head_valid & write_valid) & ~(read_valid & write_valid);
wire port_busy = clearing | write_store;
wire issue_conflict = read_valid & (read_addr == issue_addr);
wire issue_first = issue_valid & ~issue_conflict;
wire issue_go = issue_first & ~port_busy & slot_room;
wire step_pending = flushing | (walk_due & ~busy_reg);
wire [7:0] step_addr = flushing ? sweep_addr : walk_addr;
wire step_conflict = read_valid & (read_addr == step_addr);
wire step_go = step_pending & ~port_busy & ~issue_go & ~step_conflict & slot_room;

// The address choice leaves out what blocks both an update and a step, since the port then
// stays idle and its address does not matter.
wire [7:0] memory_addr = clearing ? sweep_addr : (write_store ? write_addr : (issue_first ? issue_addr : step_addr));
wire state_enable = clearing | write_store | issue_go | step_go;
wire state_we = clearing | write_store;
wire [31:0] state_wdata = keep_entry ? {4'd0, write_stay, write_sum[3:0], write_tag} : 32'd0;
wire signature_enable = write_stay | issue_go;

// Merge and advance of the input and issue stages
wire accept = upd_valid & upd_ready;
wire absorb = input_valid & issue_valid & same_entry & (issue_count != 4'd15);
wire move = input_valid & ~absorb & (~issue_valid | issue_go);
wire input_stays = input_valid & ~absorb & ~move;
wire issue_stays = issue_valid & ~issue_go;
wire input_next_valid = ~clear & (accept | input_stays);
wire issue_next_valid = ~clear & (move | issue_stays);
wire [3:0] issue_next_count = move ? 4'd1 : issue_count + {3'd0, absorb};
wire read_next_valid = ~clear & (issue_go | step_go);
wire write_next_valid = ~clear & read_valid;
// Idle leaves out walk steps: they carry no update, and a step that reports shows in the report slot.
// A flush step is covered by busy.
wire update_next_valid = ~clear & issue_go;
wire write_update_next = ~clear & read_update;

// Ready promises that the input stage empties at the next edge, which needs to know a cycle ahead
// whether it will merge. The update before it is in the issue stage or moving there, so an accepted
// update is compared with the input stage alone.
wire upd_matches_input = (upd_addr == input_addr) & (upd_tag == input_tag);
wire same_entry_next = accept ? upd_matches_input : same_entry;
wire merge_next = same_entry_next & (issue_next_count != 4'd15);

// Clear, flush and busy
wire flush_start = flush & ~busy_reg & ~clear;
wire sweep_last = sweep_addr == 8'd255;
wire flush_step = step_go & flushing;
wire clearing_next = clear | (clearing & ~sweep_last);
wire flushing_next = ~clear & (flush_start | (flushing & ~(flush_step & sweep_last)));
wire flush_in_flight = flush_step | (read_valid & (read_kind == KIND_FLUSH));
wire busy_next = clearing_next | flushing_next | (~clear & flush_in_flight);
wire ready_next = ~busy_next & (~input_next_valid | ~issue_next_valid | merge_next);

// Report slot advance
wire slot_pop = head_valid & rpt_ready;
wire head_free = ~head_valid | slot_pop;
wire head_next_valid = head_free ? (tail_valid | report_push) : 1'b1;
wire tail_next_valid = head_free ? (tail_valid & report_push) : (tail_valid | report_push);

// Gate enable and walk timer, on the free clock
// The walk timer runs on the free clock so that a quiet bank keeps its gate shut between steps.
// A due step is taken only in a cycle in which the gate is open.
wire work = clear | flush | upd_valid | input_valid | issue_valid | read_valid | write_valid | head_valid | busy_reg | walk_due;
wire walk_on = walk_interval != 16'd0;
wire walk_tick = walk_on & (walk_elapsed >= walk_interval);
wire walk_take = step_go & ~flushing & gate_enable;

always @(posedge clk) begin
    gate_enable <= rst | work;
end

always @(posedge clk) begin
    if (rst) begin
        walk_elapsed <= 16'd0;
        walk_due <= 1'b0;
    end else begin
        walk_elapsed <= (walk_tick | ~walk_on) ? 16'd1 : walk_elapsed + 16'd1;
        walk_due <= walk_on & (walk_tick | (walk_due & ~walk_take));
    end
end

clock_gate u_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gclk(bank_clk)
);

// Input stage
always @(posedge bank_clk) begin
    if (rst) begin
        input_valid <= 1'b0;
    end else begin
        input_valid <= input_next_valid;
    end
end

always @(posedge bank_clk) begin
    if (accept) begin
        input_addr <= upd_addr;
        input_tag <= upd_tag;
        input_p <= upd_p;
        input_q <= upd_q;
    end
end

// Issue stage
always @(posedge bank_clk) begin
    if (rst) begin
        issue_valid <= 1'b0;
        same_entry <= 1'b0;
    end else begin
        issue_valid <= issue_next_valid;
        same_entry <= same_entry_next;
    end
end

always @(posedge bank_clk) begin
    if (move) begin
        issue_addr <= input_addr;
        issue_tag <= input_tag;
        issue_count <= 4'd1;
        issue_p <= input_p;
        issue_q <= input_q;
    end else if (absorb) begin
        issue_count <= issue_next_count;
        issue_p <= issue_p ^ input_p;
        issue_q <= issue_q ^ input_q;
    end
end

// Read stage
always @(posedge bank_clk) begin
    if (rst) begin
        read_valid <= 1'b0;
    end else begin
        read_valid <= read_next_valid;
    end
end

always @(posedge bank_clk) begin
    read_kind <= issue_go ? KIND_UPDATE : (flushing ? KIND_FLUSH : KIND_WALK);
    read_addr <= issue_go ? issue_addr : step_addr;
    read_tag <= issue_tag;
    read_count <= issue_go ? issue_count + {3'd0, absorb} : 4'd0;
    read_p <= issue_p ^ ({128{absorb}} & input_p);
    read_q <= issue_q ^ ({128{absorb}} & input_q);
end

// Write stage
// A free entry takes the products alone, since its P and Q words are stale.
always @(posedge bank_clk) begin
    if (rst) begin
        write_valid <= 1'b0;
        write_store <= 1'b0;
        write_stay <= 1'b0;
        write_retire <= 1'b0;
        write_error <= 1'b0;
        write_collide <= 1'b0;
        write_keep <= 1'b0;
        write_drop <= 1'b0;
    end else begin
        write_valid <= write_next_valid;
        write_store <= ~clear & next_store;
        write_stay <= ~clear & next_stay;
        write_retire <= ~clear & next_retire;
        write_error <= ~clear & next_error;
        write_collide <= ~clear & next_collide;
        write_keep <= ~clear & next_keep;
        write_drop <= ~clear & next_drop;
    end
end

always @(posedge bank_clk) begin
    write_addr <= read_addr;
    write_tag <= (read_kind == KIND_UPDATE) ? read_tag : stored_tag;
    write_count <= read_count;
    write_sum <= read_sum;
    write_p <= ({128{~stored_free}} & p_rdata) ^ read_p;
    write_q <= ({128{~stored_free}} & q_rdata) ^ read_q;
end

// Report slot
always @(posedge bank_clk) begin
    if (rst) begin
        head_valid <= 1'b0;
        tail_valid <= 1'b0;
    end else begin
        head_valid <= head_next_valid;
        tail_valid <= tail_next_valid;
    end
end

always @(posedge bank_clk) begin
    if (head_free) begin
        head_word <= tail_valid ? tail_word : report_word;
    end
    if (report_push & (tail_valid | ~head_free)) begin
        tail_word <= report_word;
    end
end

// Sequencing
always @(posedge bank_clk) begin
    if (rst) begin
        ready_reg <= 1'b0;
        busy_reg <= 1'b0;
        idle_reg <= 1'b1;
        retire_reg <= 1'b0;
        clearing <= 1'b0;
        flushing <= 1'b0;
    end else begin
        ready_reg <= ready_next;
        busy_reg <= busy_next;
        idle_reg <= ~(upd_valid | input_next_valid | issue_next_valid | update_next_valid | write_update_next | head_next_valid | busy_next);
        retire_reg <= ~clear & write_retire;
        clearing <= clearing_next;
        flushing <= flushing_next;
    end
end

always @(posedge bank_clk) begin
    if (rst) begin
        sweep_addr <= 8'd0;
    end else if (clear | flush_start) begin
        sweep_addr <= 8'd0;
    end else if (clearing | flush_step) begin
        sweep_addr <= sweep_addr + 8'd1;
    end
end

always @(posedge bank_clk) begin
    if (rst | clear) begin
        walk_addr <= 8'd0;
    end else if (step_go & ~flushing) begin
        walk_addr <= walk_addr + 8'd1;
    end
end

// Memories
sram_256x128 u_sig_p (
    .clk(bank_clk),
    .enable(signature_enable),
    .write(write_stay),
    .addr(memory_addr),
    .wdata(write_p),
    .rdata(p_rdata)
);

sram_256x128 u_sig_q (
    .clk(bank_clk),
    .enable(signature_enable),
    .write(write_stay),
    .addr(memory_addr),
    .wdata(write_q),
    .rdata(q_rdata)
);

sram_256x32 u_state (
    .clk(bank_clk),
    .enable(state_enable),
    .write(state_we),
    .addr(memory_addr),
    .wdata(state_wdata),
    .rdata(state_rdata)
);

// Outputs
// The report gives the identity back by inverting the hash of bank, address and tag.
wire [18:0] report_period = head_word[22:4];
wire [7:0] report_stripe = {head_word[30:26] ^ {1'b0, head_word[3:0]}, head_word[25:23] ^ BANK_INDEX};
wire [6:0] report_sector = {head_word[3:0], head_word[25:23]};

assign upd_ready = ready_reg & gate_enable;
assign busy = busy_reg;
assign rpt_valid = head_valid;
assign rpt_data = {head_word[38:31], 22'd0, report_period, report_stripe, report_sector};
assign retire = retire_reg;
assign idle = idle_reg;

endmodule
