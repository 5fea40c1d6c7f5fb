// Register file in the core domain, behind the clk_csr port. The synchronized request starts an access that
// samples the held word address and data, performs the read or write in the next cycle (a map access waits
// for the map lookup) and raises the acknowledge until the request falls. Event inputs from the lanes and
// banks, which are across the die, pass one register before they count.
module csr #(
    parameter LANES = 4
) (
    input  wire clk_csr,
    input  wire rst_csr,
    input  wire rst_core_csr,
    input  wire csr_req,
    input  wire csr_we,
    input  wire [11:0] csr_addr,
    input  wire [31:0] csr_wdata,
    output wire csr_ack,
    output wire [31:0] csr_rdata,
    input  wire clk,
    input  wire clk_free,
    input  wire rst,
    output wire clear_cmd,
    output wire flush_cmd,
    input  wire clear_running,
    input  wire flush_running,
    output wire [15:0] walk_interval,
    output wire map_valid,
    output wire map_write,
    output wire [8:0] map_addr,
    output wire [63:0] map_wdata,
    input  wire map_done,
    input  wire [63:0] map_rdata,
    input  wire [LANES-1:0] drop_sequence,
    input  wire [LANES-1:0] drop_foreign,
    input  wire [LANES-1:0] drop_busy,
    input  wire [LANES-1:0] drop_overflow,
    input  wire [7:0] retire,
    input  wire event_valid,
    input  wire [1:0] event_kind,
    input  wire event_p,
    input  wire event_q,
    output wire active
);

// Word addresses (byte address / 4)
localparam [9:0] WORD_ID = 10'h000;
localparam [9:0] WORD_COMMAND = 10'h001;
localparam [9:0] WORD_STATUS = 10'h002;
localparam [9:0] WORD_LAST_REPORT = 10'h003;
localparam [9:0] WORD_WALK_INTERVAL = 10'h004;
localparam [9:0] WORD_RETIRED = 10'h005;
localparam [9:0] WORD_LANE_DROPS = 10'h008;
localparam [9:0] WORD_MAP_ADDR = 10'h010;
localparam [9:0] WORD_MAP_WDATA_LO = 10'h011;
localparam [9:0] WORD_MAP_WDATA_HI = 10'h012;
localparam [9:0] WORD_MAP_RDATA_LO = 10'h013;
localparam [9:0] WORD_MAP_RDATA_HI = 10'h014;

localparam [31:0] IDENTITY = 32'h5C0B0000 + LANES;

integer l;
integer k;

// clk_csr side
wire port_req;
wire port_we;
wire [9:0] port_word;
wire [31:0] port_wdata;
reg core_ack;
reg [31:0] read_data;

csr_port u_port (
    .clk_csr(clk_csr),
    .rst_csr(rst_csr),
    .rst_core_csr(rst_core_csr),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_word(csr_addr[11:2]),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .port_req(port_req),
    .port_we(port_we),
    .port_word(port_word),
    .port_wdata(port_wdata),
    .core_ack(core_ack),
    .core_rdata(read_data)
);

wire request;

sync_bit u_sync_request (
    .clk(clk_free),
    .d(port_req),
    .q(request)
);

// Access sequence
reg access;
reg sample_write;
reg [9:0] sample_word;
reg [31:0] sample_data;
reg map_pending;
reg map_pending_write;

wire start = request & ~core_ack & ~access;
wire decode = access & ~map_pending;
wire map_read = ~sample_write & ((sample_word == WORD_MAP_RDATA_LO) | (sample_word == WORD_MAP_RDATA_HI));
wire map_start = decode & (map_read | (sample_write & (sample_word == WORD_MAP_WDATA_HI)));
wire map_finish = map_pending & map_done;
wire finish = (decode & ~map_start) | map_finish;
wire write_strobe = decode & sample_write;

always @(posedge clk) begin
    if (start) begin
        sample_write <= port_we;
        sample_word <= port_word;
        sample_data <= port_wdata;
    end
end

always @(posedge clk) begin
    if (rst) begin
        access <= 1'b0;
        core_ack <= 1'b0;
        map_pending <= 1'b0;
        map_pending_write <= 1'b0;
    end else begin
        if (start)
            access <= 1'b1;
        else if (finish)
            access <= 1'b0;
        if (finish)
            core_ack <= 1'b1;
        else if (!request)
            core_ack <= 1'b0;
        if (map_start) begin
            map_pending <= 1'b1;
            map_pending_write <= sample_write;
        end else if (map_done) begin
            map_pending <= 1'b0;
        end
    end
end

// Commands
reg clear_pulse;
reg flush_pulse;
wire write_command = write_strobe & (sample_word == WORD_COMMAND);

always @(posedge clk) begin
    if (rst) begin
        clear_pulse <= 1'b0;
        flush_pulse <= 1'b0;
    end else begin
        clear_pulse <= write_command & sample_data[0];
        flush_pulse <= write_command & sample_data[1];
    end
end

// Plain read/write registers
// The map address and write data are not reset, like the map memories, so a map write that a core reset
// catches, and performed again after it, writes the word that it was aimed at.
reg [15:0] walk_interval_value;
reg [8:0] map_address;
reg [31:0] map_data_low;
reg [31:0] map_data_high;

always @(posedge clk) begin
    if (rst)
        walk_interval_value <= 16'd0;
    else if (write_strobe & (sample_word == WORD_WALK_INTERVAL))
        walk_interval_value <= sample_data[15:0];
end

always @(posedge clk) begin
    if (write_strobe) begin
        if (sample_word == WORD_MAP_ADDR)
            map_address <= sample_data[8:0];
        if (sample_word == WORD_MAP_WDATA_LO)
            map_data_low <= sample_data;
        if (sample_word == WORD_MAP_WDATA_HI)
            map_data_high <= sample_data;
    end
end

// Report flags and sticky status
reg last_valid;
reg [3:0] last_report;
reg [4:0] status;
reg [LANES*4-1:0] drop_seen;
wire [4:0] status_set;
wire [4:0] status_clear;

assign status_set[0] = last_valid & (last_report[3:2] == 2'd0);
assign status_set[1] = last_valid & (last_report[3:2] == 2'd1);
assign status_set[2] = last_valid & (last_report[3:2] == 2'd2);
assign status_set[3] = last_valid & (last_report[3:2] == 2'd3);
assign status_set[4] = |drop_seen;
assign status_clear = (write_strobe & (sample_word == WORD_STATUS)) ? sample_data[4:0] : 5'd0;

always @(posedge clk) begin
    if (rst) begin
        last_valid <= 1'b0;
        last_report <= 4'd0;
        status <= 5'd0;
    end else begin
        last_valid <= event_valid;
        if (event_valid)
            last_report <= {event_kind, event_p, event_q};
        status <= (status & ~status_clear) | status_set;
    end
end

// Retired entries, counted in a low half whose carry enters the high half a cycle later. A read adds the
// carry that is still on its way, so it sees the exact count.
reg [3:0] retire_count;
reg [15:0] retired_low;
reg retired_carry;
reg [15:0] retired_high;
reg [3:0] retire_sum;
wire [15:0] retired_high_next = retired_high + {15'd0, retired_carry};
wire clear_retired = write_strobe & (sample_word == WORD_RETIRED);

always @* begin
    retire_sum = 4'd0;
    for (k = 0; k < 8; k = k + 1)
        retire_sum = retire_sum + {3'd0, retire[k]};
end

always @(posedge clk) begin
    if (rst) begin
        retire_count <= 4'd0;
        retired_low <= 16'd0;
        retired_carry <= 1'b0;
        retired_high <= 16'd0;
    end else begin
        retire_count <= retire_sum;
        if (clear_retired) begin
            retired_low <= {12'd0, retire_count};
            retired_carry <= 1'b0;
            retired_high <= 16'd0;
        end else begin
            {retired_carry, retired_low} <= {1'b0, retired_low} + {13'd0, retire_count};
            retired_high <= retired_high_next;
        end
    end
end

// Lane drop counters, {overflow, busy, foreign, sequence} per lane, saturating
reg [LANES*32-1:0] drop_count;
reg [LANES-1:0] clear_drops;

always @* begin
    for (l = 0; l < LANES; l = l + 1)
        clear_drops[l] = write_strobe & (sample_word == WORD_LANE_DROPS + l[9:0]);
end

always @(posedge clk) begin
    if (rst) begin
        drop_seen <= {LANES*4{1'b0}};
    end else begin
        for (l = 0; l < LANES; l = l + 1)
            drop_seen[4*l +: 4] <= {drop_overflow[l], drop_busy[l], drop_foreign[l], drop_sequence[l]};
    end
end

always @(posedge clk) begin
    if (rst) begin
        drop_count <= {LANES*32{1'b0}};
    end else begin
        for (l = 0; l < LANES; l = l + 1) begin
            for (k = 0; k < 4; k = k + 1) begin
                if (clear_drops[l])
                    drop_count[32*l + 8*k +: 8] <= {7'd0, drop_seen[4*l + k]};
                else if (drop_seen[4*l + k] & ~(&drop_count[32*l + 8*k +: 8]))
                    drop_count[32*l + 8*k +: 8] <= drop_count[32*l + 8*k +: 8] + 8'd1;
            end
        end
    end
end

// Read data, held for the clk_csr side
reg [31:0] read_value;

always @* begin
    case (sample_word)
        WORD_ID: read_value = IDENTITY;
        WORD_COMMAND: read_value = {30'd0, flush_running, clear_running};
        WORD_STATUS: read_value = {27'd0, status};
        WORD_LAST_REPORT: read_value = {28'd0, last_report};
        WORD_WALK_INTERVAL: read_value = {16'd0, walk_interval_value};
        WORD_RETIRED: read_value = {retired_high_next, retired_low};
        WORD_MAP_ADDR: read_value = {23'd0, map_address};
        WORD_MAP_WDATA_LO: read_value = map_data_low;
        WORD_MAP_WDATA_HI: read_value = map_data_high;
        default: read_value = 32'd0;
    endcase
    for (l = 0; l < LANES; l = l + 1) begin
        if (sample_word == WORD_LANE_DROPS + l[9:0])
            read_value = drop_count[32*l +: 32];
    end
end

// A write other than of MAP_WDATA_HI loads 0, so that no map staging register is seen before it is written
always @(posedge clk) begin
    if (decode & ~map_start)
        read_data <= sample_write ? 32'd0 : read_value;
    else if (map_finish & ~map_pending_write)
        read_data <= (sample_word == WORD_MAP_RDATA_HI) ? map_rdata[63:32] : map_rdata[31:0];
end

assign clear_cmd = clear_pulse;
assign flush_cmd = flush_pulse;
assign walk_interval = walk_interval_value;
assign map_valid = map_pending;
assign map_write = map_pending_write;
assign map_addr = map_address;
assign map_wdata = {map_data_high, map_data_low};

// Events need no term here. The shared clock runs in the cycle of every event pulse, and what an event leaves
// in the input registers is added at the next edge, at the latest at the start of the next access.
assign active = (request ^ core_ack) | access;

endmodule
