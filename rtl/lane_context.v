// Twelve drive contexts of a lane. The decode stage finds the beat's context, the decision stage
// checks the beat against that context's state (open, expected beat, kept map entry, lookup) and
// registers a one-hot write enable, and the context stage XORs the term into that context alone,
// so no 12:1 select sits in the loop. A finished sector leaves through the 12:1 select of the close
// stage, and map lookups go out through one request register, one per context at most.
module lane_context #(
    parameter LANE = 0,
    parameter LANES = 4
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         discarding,
    input  wire         discard_first,
    input  wire         input_valid,
    input  wire [5:0]   input_drive,
    input  wire [6:0]   input_sector,
    input  wire [2:0]   input_beat,
    input  wire [5:0]   row,
    input  wire [18:0]  period,
    input  wire [127:0] term,
    input  wire         response_valid,
    input  wire [3:0]   response_context,
    input  wire [11:0]  response_entry,
    input  wire         map_invalidate,
    output reg          map_req_valid,
    input  wire         map_req_ready,
    output reg  [5:0]   map_req_drive,
    output reg  [5:0]   map_req_row,
    output reg  [3:0]   map_req_context,
    output reg          close_request,
    output wire [127:0] close_signature,
    output wire [6:0]   close_sector,
    output wire [18:0]  close_period,
    output wire [3:0]   close_context,
    output wire [11:0]  close_entry,
    output wire         close_waiting,
    output reg          drop_sequence,
    output reg          drop_foreign,
    output reg          drop_busy,
    output wire         active
);

// A lane serves drive group LANE and, with fewer than four lanes, group LANE + LANES
localparam SECOND_GROUP = LANE + LANES;
localparam [5:0] FIRST_BASE = 12 * LANE;
localparam [5:0] SECOND_BASE = 12 * SECOND_GROUP;

integer i;

// Decode stage
// Drives 48 to 63 fall in group 4, which no lane serves.
wire [2:0] group = (input_drive < 6'd12) ? 3'd0 : (input_drive < 6'd24) ? 3'd1 : (input_drive < 6'd36) ? 3'd2 : (input_drive < 6'd48) ? 3'd3 : 3'd4;
wire [5:0] group_base = {group, 3'b000} + {1'b0, group, 2'b00};
wire [5:0] drive_offset = input_drive - group_base;
wire [3:0] slot = drive_offset[3:0];
wire in_first = group == LANE;
wire in_second = (SECOND_GROUP < 4) && (group == SECOND_GROUP);

reg [11:0] slot_select;

always @* begin
    for (i = 0; i < 12; i = i + 1) begin
        slot_select[i] = slot == i[3:0];
    end
end

reg beat_valid;

always @(posedge clk) begin
    if (rst | discarding)
        beat_valid <= 1'b0;
    else
        beat_valid <= input_valid;
end

reg beat_served;
reg [11:0] beat_select;
reg [3:0] beat_context;
reg [2:0] beat_number;
reg [6:0] beat_sector;

always @(posedge clk) begin
    beat_served <= in_first | in_second;
    beat_select <= slot_select;
    beat_context <= slot;
    beat_number <= input_beat;
    beat_sector <= input_sector;
end

wire beat_second;

generate
    if (LANES < 4) begin : gen_shared
        reg second;
        always @(posedge clk) begin
            second <= in_second;
        end
        assign beat_second = second;
    end else begin : gen_single
        assign beat_second = 1'b0;
    end
endgenerate

// Context state, one slice per context
wire [11:0] open;
wire [35:0] expected;
wire [11:0] lookup;
wire [11:0] pending;
wire [11:0] kept_valid;
wire [11:0] kept_second;
wire [71:0] kept_row;
wire [143:0] entry;
wire [1535:0] signatures;
wire [311:0] identities;

// State of the beat's context
reg state_open;
reg [2:0] state_expected;
reg state_lookup;
reg state_valid;
reg state_second;
reg [5:0] state_row;

always @* begin
    state_open = 1'b0;
    state_expected = 3'd0;
    state_lookup = 1'b0;
    state_valid = 1'b0;
    state_second = 1'b0;
    state_row = 6'd0;
    for (i = 0; i < 12; i = i + 1) begin
        state_open = state_open | (beat_select[i] & open[i]);
        state_expected = state_expected | ({3{beat_select[i]}} & expected[3*i +: 3]);
        state_lookup = state_lookup | (beat_select[i] & lookup[i]);
        state_valid = state_valid | (beat_select[i] & kept_valid[i]);
        state_second = state_second | (beat_select[i] & kept_second[i]);
        state_row = state_row | ({6{beat_select[i]}} & kept_row[6*i +: 6]);
    end
end

// Decision, as the drop table of the interface gives it
wire live = beat_valid & ~discarding;
wire own = live & beat_served;
wire first_beat = beat_number == 3'd0;
wire last_beat = beat_number == 3'd7;
wire hit = (state_row == row) & (state_second == beat_second) & (state_valid | state_lookup);
wire in_order = state_open & (state_expected == beat_number);
wire blocked = own & first_beat & ~hit & state_lookup;
wire start = own & first_beat & ~hit & ~state_lookup;
wire opens = own & first_beat & ~blocked;
wire accepted = own & ~first_beat & in_order;
wire closes = accepted & last_beat;
wire abandons = own & first_beat & state_open;
wire out_of_order = own & ~first_beat & ~in_order;
wire beat_answered = response_valid & (response_context == beat_context);

// Map request register, lowest pending context first
wire [11:0] pick = pending & (~pending + 12'd1);
wire request_free = ~map_req_valid | map_req_ready;
wire [11:0] request_take = pick & {12{request_free}};

reg [3:0] pick_context;
reg [5:0] pick_row;
reg pick_second;

always @* begin
    pick_context = 4'd0;
    pick_row = 6'd0;
    pick_second = 1'b0;
    for (i = 0; i < 12; i = i + 1) begin
        pick_context = pick_context | ({4{pick[i]}} & i[3:0]);
        pick_row = pick_row | ({6{pick[i]}} & kept_row[6*i +: 6]);
        pick_second = pick_second | (pick[i] & kept_second[i]);
    end
end

always @(posedge clk) begin
    if (rst)
        map_req_valid <= 1'b0;
    else if (request_free)
        map_req_valid <= |pending;
end

always @(posedge clk) begin
    if (request_free) begin
        map_req_context <= pick_context;
        map_req_row <= pick_row;
        map_req_drive <= (pick_second ? SECOND_BASE : FIRST_BASE) + {2'b00, pick_context};
    end
end

// Decision stage registers
reg [11:0] context_write;
reg [11:0] context_load;

always @(posedge clk) begin
    if (rst | discarding) begin
        context_write <= 12'd0;
        context_load <= 12'd0;
        close_request <= 1'b0;
        drop_sequence <= 1'b0;
        drop_foreign <= 1'b0;
        drop_busy <= 1'b0;
    end else begin
        context_write <= beat_select & {12{opens | accepted}};
        context_load <= beat_select & {12{opens}};
        close_request <= closes;
        drop_sequence <= abandons | out_of_order;
        drop_foreign <= live & ~beat_served;
        drop_busy <= blocked;
    end
end

reg term_load;
reg [6:0] write_sector;
reg [3:0] write_context;
reg write_waiting;

always @(posedge clk) begin
    term_load <= first_beat;
    write_sector <= beat_sector;
    write_context <= beat_context;
    write_waiting <= state_lookup & ~beat_answered;
end

// Contexts
genvar c;

generate
    for (c = 0; c < 12; c = c + 1) begin : gen_context
        wire here = own & beat_select[c];
        wire answered = response_valid & (response_context == c);

        reg open_state;
        reg [2:0] expected_state;
        reg lookup_state;
        reg pending_state;
        reg valid_state;
        reg [5:0] row_state;
        reg [11:0] entry_state;

        always @(posedge clk) begin
            if (rst | discarding)
                open_state <= 1'b0;
            else if (here)
                open_state <= opens | (accepted & ~last_beat);
        end

        always @(posedge clk) begin
            if (here)
                expected_state <= beat_number + 3'd1;
        end

        // A lookup stays outstanding from its start to its reply, pending until the request register takes it
        always @(posedge clk) begin
            if (rst)
                lookup_state <= 1'b0;
            else if (answered)
                lookup_state <= 1'b0;
            else if (here & start)
                lookup_state <= 1'b1;
        end

        always @(posedge clk) begin
            if (rst)
                pending_state <= 1'b0;
            else if (request_take[c])
                pending_state <= 1'b0;
            else if (here & start)
                pending_state <= 1'b1;
        end

        always @(posedge clk) begin
            if (here & start)
                row_state <= row;
        end

        // The first cycle of a discard invalidates the kept entry. A reply fills the context, also later in
        // the discard, and an invalidate in the same cycle wins.
        always @(posedge clk) begin
            if (rst)
                valid_state <= 1'b0;
            else if (answered)
                valid_state <= ~(map_invalidate | discard_first);
            else if ((here & start) | map_invalidate | discard_first)
                valid_state <= 1'b0;
        end

        always @(posedge clk) begin
            if (answered)
                entry_state <= response_entry;
        end

        if (LANES < 4) begin : gen_shared
            reg second_state;
            always @(posedge clk) begin
                if (here & start)
                    second_state <= beat_second;
            end
            assign kept_second[c] = second_state;
        end else begin : gen_single
            assign kept_second[c] = 1'b0;
        end

        // Signature, loaded at beat 0 and XORed at beats 1 to 7
        wire clk_signature;
        clock_gate u_gate_signature (
            .clk(clk),
            .enable(context_write[c]),
            .test_enable(scan_en),
            .gclk(clk_signature)
        );

        reg [127:0] signature;

        always @(posedge clk_signature) begin
            signature <= term ^ (signature & {128{~term_load}});
        end

        // Sector and period, loaded at beat 0
        wire clk_identity;
        clock_gate u_gate_identity (
            .clk(clk),
            .enable(context_load[c]),
            .test_enable(scan_en),
            .gclk(clk_identity)
        );

        reg [25:0] identity;

        always @(posedge clk_identity) begin
            identity <= {write_sector, period};
        end

        assign open[c] = open_state;
        assign expected[3*c +: 3] = expected_state;
        assign lookup[c] = lookup_state;
        assign pending[c] = pending_state;
        assign kept_valid[c] = valid_state;
        assign kept_row[6*c +: 6] = row_state;
        assign entry[12*c +: 12] = entry_state;
        assign signatures[128*c +: 128] = signature;
        assign identities[26*c +: 26] = identity;
    end
endgenerate

// Close stage
// A close takes its entry from the context here. A reply for a new row of the same context cannot
// arrive before this stage, since its request leaves the lane one cycle later at the earliest.
reg [11:0] close_select;
reg [3:0] close_slot;
reg close_pending;

wire write_answered = response_valid & (response_context == write_context);

always @(posedge clk) begin
    close_select <= context_write;
    close_slot <= write_context;
    close_pending <= write_waiting & ~write_answered;
end

reg [127:0] selected_signature;
reg [25:0] selected_identity;
reg [11:0] selected_entry;

always @* begin
    selected_signature = 128'd0;
    selected_identity = 26'd0;
    selected_entry = 12'd0;
    for (i = 0; i < 12; i = i + 1) begin
        selected_signature = selected_signature | ({128{close_select[i]}} & signatures[128*i +: 128]);
        selected_identity = selected_identity | ({26{close_select[i]}} & identities[26*i +: 26]);
        selected_entry = selected_entry | ({12{close_select[i]}} & entry[12*i +: 12]);
    end
end

wire close_answered = response_valid & (response_context == close_slot);

assign close_signature = selected_signature;
assign close_sector = selected_identity[25:19];
assign close_period = selected_identity[18:0];
assign close_context = close_slot;
assign close_entry = (close_pending & close_answered) ? response_entry : selected_entry;
assign close_waiting = close_pending & ~close_answered;

assign active = beat_valid | (|context_write) | (|lookup);

endmodule
