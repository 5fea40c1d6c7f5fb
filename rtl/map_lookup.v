// The stripe map sits in two 256x64 memories, chosen by drive[0]. Each lane parks one request in a slot
// here, and each memory grants the register port or one lane slot per cycle, the lanes round-robin. The
// grant registers drive the memory, the entry's field is selected from the word a cycle later, and the reply
// reaches the lane two registers after the read. A lane has one slot and both memories have the same
// latency, so two replies never meet at one lane in the same cycle.
module map_lookup #(
    parameter LANES = 4
) (
    input  wire clk,
    input  wire rst,
    input  wire enabled,
    input  wire [LANES-1:0] req_valid,
    output wire [LANES-1:0] req_ready,
    input  wire [LANES*6-1:0] req_drive,
    input  wire [LANES*6-1:0] req_row,
    input  wire [LANES*4-1:0] req_context,
    output wire [LANES-1:0] rsp_valid,
    output wire [LANES*4-1:0] rsp_context,
    output wire [LANES*16-1:0] rsp_entry,
    output wire map_invalidate,
    input  wire reg_valid,
    input  wire reg_write,
    input  wire [8:0] reg_addr,
    input  wire [63:0] reg_wdata,
    output wire reg_done,
    output wire [63:0] reg_rdata,
    output wire active
);

integer l;
integer m;

// Request slots, one per lane
reg [LANES-1:0] slot_valid;
reg [LANES*6-1:0] slot_drive;
reg [LANES*6-1:0] slot_row;
reg [LANES*4-1:0] slot_context;
wire [LANES-1:0] slot_load;
wire [LANES-1:0] slot_granted;

assign req_ready = ~slot_valid & {LANES{enabled}};
assign slot_load = req_valid & req_ready;

always @(posedge clk) begin
    if (rst)
        slot_valid <= {LANES{1'b0}};
    else
        slot_valid <= (slot_valid & ~slot_granted) | slot_load;
end

always @(posedge clk) begin
    for (l = 0; l < LANES; l = l + 1) begin
        if (slot_load[l]) begin
            slot_drive[6*l +: 6] <= req_drive[6*l +: 6];
            slot_row[6*l +: 6] <= req_row[6*l +: 6];
            slot_context[4*l +: 4] <= req_context[4*l +: 4];
        end
    end
end

// Word address row*6 + drive[5:3]
reg [LANES*8-1:0] slot_word;

always @* begin
    for (l = 0; l < LANES; l = l + 1)
        slot_word[8*l +: 8] = {slot_row[6*l +: 6], 2'b00} + {1'b0, slot_row[6*l +: 6], 1'b0} + {5'b00000, slot_drive[6*l+3 +: 3]};
end

// Arbiters, register port first, then the lanes round-robin
reg reg_taken;
reg [2*LANES-1:0] priority_mask;
reg [1:0] register_grant;
reg [2*LANES-1:0] lane_grant;
reg [LANES-1:0] lane_request;
reg [LANES-1:0] masked_request;
reg [LANES-1:0] picked_request;

always @* begin
    for (m = 0; m < 2; m = m + 1) begin
        register_grant[m] = reg_valid & ~reg_taken & (reg_addr[8] == m[0]);
        for (l = 0; l < LANES; l = l + 1)
            lane_request[l] = slot_valid[l] & (slot_drive[6*l] == m[0]);
        masked_request = lane_request & priority_mask[LANES*m +: LANES];
        picked_request = (|masked_request) ? masked_request : lane_request;
        lane_grant[LANES*m +: LANES] = register_grant[m] ? {LANES{1'b0}} : picked_request & (~picked_request + 1'b1);
    end
end

assign slot_granted = lane_grant[LANES-1:0] | lane_grant[2*LANES-1:LANES];

// After a grant, the lanes above the granted one come first
always @(posedge clk) begin
    if (rst) begin
        priority_mask <= {2*LANES{1'b0}};
    end else begin
        for (m = 0; m < 2; m = m + 1) begin
            if (|lane_grant[LANES*m +: LANES]) begin
                for (l = 0; l < LANES; l = l + 1)
                    priority_mask[LANES*m + l] <= |(lane_grant[LANES*m +: LANES] & ((1 << l) - 1));
            end
        end
    end
end

always @(posedge clk) begin
    if (rst)
        reg_taken <= 1'b0;
    else if (|register_grant)
        reg_taken <= 1'b1;
    else if (!reg_valid)
        reg_taken <= 1'b0;
end

// Granted request, one per memory
reg [2*8-1:0] grant_addr;
reg [2*4-1:0] grant_context;
reg [2*2-1:0] grant_field;

always @* begin
    for (m = 0; m < 2; m = m + 1) begin
        grant_addr[8*m +: 8] = register_grant[m] ? reg_addr[7:0] : 8'd0;
        grant_context[4*m +: 4] = 4'd0;
        grant_field[2*m +: 2] = 2'd0;
        for (l = 0; l < LANES; l = l + 1) begin
            if (lane_grant[LANES*m + l]) begin
                grant_addr[8*m +: 8] = grant_addr[8*m +: 8] | slot_word[8*l +: 8];
                grant_context[4*m +: 4] = grant_context[4*m +: 4] | slot_context[4*l +: 4];
                grant_field[2*m +: 2] = grant_field[2*m +: 2] | slot_drive[6*l+1 +: 2];
            end
        end
    end
end

// Memory access stage
reg [1:0] access_valid;
reg [1:0] access_write;
reg [1:0] access_register;
reg [2*8-1:0] access_addr;
reg [2*LANES-1:0] access_lane;
reg [2*4-1:0] access_context;
reg [2*2-1:0] access_field;

always @(posedge clk) begin
    if (rst) begin
        access_valid <= 2'b00;
        access_write <= 2'b00;
    end else begin
        for (m = 0; m < 2; m = m + 1) begin
            access_valid[m] <= register_grant[m] | (|lane_grant[LANES*m +: LANES]);
            access_write[m] <= register_grant[m] & reg_write;
        end
    end
end

always @(posedge clk) begin
    access_register <= register_grant;
    access_addr <= grant_addr;
    access_lane <= lane_grant;
    access_context <= grant_context;
    access_field <= grant_field;
end

wire [63:0] map_rdata_0;
wire [63:0] map_rdata_1;

sram_256x64 u_map_0 (
    .clk(clk),
    .enable(access_valid[0]),
    .write(access_write[0]),
    .addr(access_addr[7:0]),
    .wdata(reg_wdata),
    .rdata(map_rdata_0)
);

sram_256x64 u_map_1 (
    .clk(clk),
    .enable(access_valid[1]),
    .write(access_write[1]),
    .addr(access_addr[15:8]),
    .wdata(reg_wdata),
    .rdata(map_rdata_1)
);

// Read stage, the word is on the memory outputs
reg [1:0] read_valid;
reg [1:0] read_write;
reg [1:0] read_register;
reg [2*LANES-1:0] read_lane;
reg [2*4-1:0] read_context;
reg [2*2-1:0] read_field;

always @(posedge clk) begin
    if (rst)
        read_valid <= 2'b00;
    else
        read_valid <= access_valid;
end

always @(posedge clk) begin
    read_write <= access_write;
    read_register <= access_register;
    read_lane <= access_lane;
    read_context <= access_context;
    read_field <= access_field;
end

wire [1:0] read_lookup = read_valid & ~read_register;
wire [1:0] read_port = read_valid & read_register;
wire [127:0] map_rdata = {map_rdata_1, map_rdata_0};

// Field select
reg [1:0] reply_valid;
reg [2*LANES-1:0] reply_lane;
reg [2*4-1:0] reply_context;
reg [2*16-1:0] reply_entry;

always @(posedge clk) begin
    if (rst)
        reply_valid <= 2'b00;
    else
        reply_valid <= read_lookup;
end

always @(posedge clk) begin
    reply_lane <= read_lane;
    reply_context <= read_context;
    for (m = 0; m < 2; m = m + 1)
        reply_entry[16*m +: 16] <= map_rdata[64*m + 16*read_field[2*m +: 2] +: 16];
end

// Register port completion
reg done;
reg [63:0] port_rdata;

always @(posedge clk) begin
    if (rst)
        done <= 1'b0;
    else
        done <= |read_port;
end

always @(posedge clk) begin
    if (|(read_port & ~read_write))
        port_rdata <= read_port[1] ? map_rdata_1 : map_rdata_0;
end

assign reg_done = done;
assign reg_rdata = port_rdata;

// Two-cycle invalidate after a map write
reg invalidate;
reg invalidate_second;

always @(posedge clk) begin
    if (rst) begin
        invalidate <= 1'b0;
        invalidate_second <= 1'b0;
    end else begin
        invalidate <= (|(read_port & read_write)) | (invalidate & ~invalidate_second);
        invalidate_second <= invalidate & ~invalidate_second;
    end
end

assign map_invalidate = invalidate;

// Replies, one register per lane
reg [LANES-1:0] response_valid;
reg [LANES*4-1:0] response_context;
reg [LANES*16-1:0] response_entry;
reg [LANES-1:0] from_second;

always @* begin
    for (l = 0; l < LANES; l = l + 1)
        from_second[l] = reply_valid[1] & reply_lane[LANES + l];
end

always @(posedge clk) begin
    if (rst) begin
        response_valid <= {LANES{1'b0}};
    end else begin
        for (l = 0; l < LANES; l = l + 1)
            response_valid[l] <= (reply_valid[0] & reply_lane[l]) | from_second[l];
    end
end

always @(posedge clk) begin
    for (l = 0; l < LANES; l = l + 1) begin
        response_context[4*l +: 4] <= from_second[l] ? reply_context[7:4] : reply_context[3:0];
        response_entry[16*l +: 16] <= from_second[l] ? reply_entry[31:16] : reply_entry[15:0];
    end
end

assign rsp_valid = response_valid;
assign rsp_context = response_context;
assign rsp_entry = response_entry;

assign active = (|req_valid) | (|slot_valid) | reg_valid | reg_taken | (|access_valid) | (|read_valid) | (|reply_valid) | invalidate;

endmodule
