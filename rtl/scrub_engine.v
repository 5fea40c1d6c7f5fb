// Scrub engine top level
module scrub_engine #(
    parameter LANES = 2
) (
    input  wire clk_core,
    input  wire clk_csr,
    input  wire rst_core_n,
    input  wire rst_csr_n,
    input  wire [LANES-1:0] lane_valid,
    input  wire [LANES*512-1:0] lane_data,
    input  wire [LANES*40-1:0] lane_tag,
    output wire [LANES-1:0] lane_ready,
    output wire rpt_valid,
    output wire [63:0] rpt_data,
    input  wire rpt_ready,
    input  wire csr_req,
    input  wire csr_we,
    input  wire [11:0] csr_addr,
    input  wire [31:0] csr_wdata,
    output wire csr_ack,
    output wire [31:0] csr_rdata,
    input  wire scan_en,
    input  wire scan_mode,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

// Resets
wire rst_core_sync_n;
wire rst_csr_sync_n;
wire rst_csr;
wire rst_core_csr_n;
wire rst_core_csr;
wire rst_ready;
wire [LANES-1:0] rst_lane;
wire [7:0] rst_bank;
wire rst_shared;

reset_sync u_reset_core (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_core_sync_n)
);

reset_sync u_reset_csr (
    .clk(clk_csr),
    .rst_in_n(rst_csr_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_csr_sync_n)
);

assign rst_csr = ~rst_csr_sync_n;

// The register port's clk_csr side also sees the core reset
reset_sync u_reset_core_csr (
    .clk(clk_csr),
    .rst_in_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_core_csr_n)
);

assign rst_core_csr = ~rst_core_csr_n;

reset_tree #(
    .LANES(LANES)
) u_reset_tree (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .rst_ready(rst_ready),
    .rst_lane(rst_lane),
    .rst_bank(rst_bank),
    .rst_shared(rst_shared)
);

// Unit status and control
wire [LANES-1:0] lane_idle;
wire [7:0] bank_idle;
wire [7:0] bank_busy;
wire crossbar_idle;
wire crossbar_active;
wire map_active;
wire report_active;
wire csr_active;
wire control_active;
wire hold;
wire discard;
wire discard_start;
wire bank_clear;
wire bank_flush;

// Shared clock gate
reg shared_enable;
wire clk_shared;

always @(posedge clk_core) begin
    shared_enable <= rst_shared | ~(&lane_idle) | crossbar_active | map_active | report_active | csr_active | control_active | ~(&bank_idle);
end

clock_gate u_gate_shared (
    .clk(clk_core),
    .enable(shared_enable),
    .test_enable(scan_en),
    .gclk(clk_shared)
);

// Lanes
wire [LANES-1:0] map_req_valid;
wire [LANES-1:0] map_req_ready;
wire [LANES*6-1:0] map_req_drive;
wire [LANES*6-1:0] map_req_row;
wire [LANES*4-1:0] map_req_context;
wire [LANES-1:0] map_rsp_valid;
wire [LANES*4-1:0] map_rsp_context;
wire [LANES*16-1:0] map_rsp_entry;
wire map_invalidate;
wire [LANES-1:0] upd_valid;
wire [LANES-1:0] upd_ready;
wire [LANES*3-1:0] upd_bank;
wire [LANES*8-1:0] upd_addr;
wire [LANES*23-1:0] upd_tag;
wire [LANES*128-1:0] upd_p;
wire [LANES*128-1:0] upd_q;
wire [LANES-1:0] drop_sequence;
wire [LANES-1:0] drop_foreign;
wire [LANES-1:0] drop_busy;
wire [LANES-1:0] drop_overflow;

genvar l;
genvar b;

generate
    for (l = 0; l < LANES; l = l + 1) begin : gen_lane
        lane #(
            .LANE(l),
            .LANES(LANES)
        ) u_lane (
            .clk(clk_core),
            .rst(rst_lane[l]),
            .rst_ready(rst_ready),
            .scan_en(scan_en),
            .lane_valid(lane_valid[l]),
            .lane_data(lane_data[512*l +: 512]),
            .lane_tag(lane_tag[40*l +: 40]),
            .lane_ready(lane_ready[l]),
            .hold(hold),
            .discard(discard),
            .discard_start(discard_start),
            .map_req_valid(map_req_valid[l]),
            .map_req_ready(map_req_ready[l]),
            .map_req_drive(map_req_drive[6*l +: 6]),
            .map_req_row(map_req_row[6*l +: 6]),
            .map_req_context(map_req_context[4*l +: 4]),
            .map_rsp_valid(map_rsp_valid[l]),
            .map_rsp_context(map_rsp_context[4*l +: 4]),
            .map_rsp_entry(map_rsp_entry[16*l +: 16]),
            .map_invalidate(map_invalidate),
            .upd_valid(upd_valid[l]),
            .upd_ready(upd_ready[l]),
            .upd_bank(upd_bank[3*l +: 3]),
            .upd_addr(upd_addr[8*l +: 8]),
            .upd_tag(upd_tag[23*l +: 23]),
            .upd_p(upd_p[128*l +: 128]),
            .upd_q(upd_q[128*l +: 128]),
            .drop_sequence(drop_sequence[l]),
            .drop_foreign(drop_foreign[l]),
            .drop_busy(drop_busy[l]),
            .drop_overflow(drop_overflow[l]),
            .idle(lane_idle[l])
        );
    end
endgenerate

// Map lookup
wire map_valid;
wire map_write;
wire [8:0] map_addr;
wire [63:0] map_wdata;
wire map_done;
wire [63:0] map_rdata;

map_lookup #(
    .LANES(LANES)
) u_map_lookup (
    .clk(clk_shared),
    .rst(rst_shared),
    .enabled(shared_enable),
    .req_valid(map_req_valid),
    .req_ready(map_req_ready),
    .req_drive(map_req_drive),
    .req_row(map_req_row),
    .req_context(map_req_context),
    .rsp_valid(map_rsp_valid),
    .rsp_context(map_rsp_context),
    .rsp_entry(map_rsp_entry),
    .map_invalidate(map_invalidate),
    .reg_valid(map_valid),
    .reg_write(map_write),
    .reg_addr(map_addr),
    .reg_wdata(map_wdata),
    .reg_done(map_done),
    .reg_rdata(map_rdata),
    .active(map_active)
);

// Crossbar
wire [7:0] bank_upd_valid;
wire [7:0] bank_upd_ready;
wire [8*8-1:0] bank_upd_addr;
wire [8*23-1:0] bank_upd_tag;
wire [8*128-1:0] bank_upd_p;
wire [8*128-1:0] bank_upd_q;

crossbar #(
    .LANES(LANES)
) u_crossbar (
    .clk(clk_shared),
    .rst(rst_shared),
    .enabled(shared_enable),
    .discard(discard),
    .in_valid(upd_valid),
    .in_ready(upd_ready),
    .in_bank(upd_bank),
    .in_addr(upd_addr),
    .in_tag(upd_tag),
    .in_p(upd_p),
    .in_q(upd_q),
    .out_valid(bank_upd_valid),
    .out_ready(bank_upd_ready),
    .out_addr(bank_upd_addr),
    .out_tag(bank_upd_tag),
    .out_p(bank_upd_p),
    .out_q(bank_upd_q),
    .idle(crossbar_idle),
    .active(crossbar_active)
);

// Banks
wire [15:0] walk_interval;
wire [7:0] bank_rpt_valid;
wire [7:0] bank_rpt_ready;
wire [8*64-1:0] bank_rpt_data;
wire [7:0] retire;

generate
    for (b = 0; b < 8; b = b + 1) begin : gen_bank
        bank #(
            .BANK(b)
        ) u_bank (
            .clk(clk_core),
            .rst(rst_bank[b]),
            .scan_en(scan_en),
            .upd_valid(bank_upd_valid[b]),
            .upd_ready(bank_upd_ready[b]),
            .upd_addr(bank_upd_addr[8*b +: 8]),
            .upd_tag(bank_upd_tag[23*b +: 23]),
            .upd_p(bank_upd_p[128*b +: 128]),
            .upd_q(bank_upd_q[128*b +: 128]),
            .clear(bank_clear),
            .flush(bank_flush),
            .walk_interval(walk_interval),
            .busy(bank_busy[b]),
            .rpt_valid(bank_rpt_valid[b]),
            .rpt_ready(bank_rpt_ready[b]),
            .rpt_data(bank_rpt_data[64*b +: 64]),
            .retire(retire[b]),
            .idle(bank_idle[b])
        );
    end
endgenerate

// Report
wire event_valid;
wire [1:0] event_kind;
wire event_p;
wire event_q;

report u_report (
    .clk(clk_shared),
    .rst(rst_shared),
    .enabled(shared_enable),
    .bank_valid(bank_rpt_valid),
    .bank_ready(bank_rpt_ready),
    .bank_data(bank_rpt_data),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data),
    .event_valid(event_valid),
    .event_kind(event_kind),
    .event_p(event_p),
    .event_q(event_q),
    .active(report_active)
);

// Registers
wire clear_cmd;
wire flush_cmd;
wire clear_running;
wire flush_running;

csr #(
    .LANES(LANES)
) u_csr (
    .clk_csr(clk_csr),
    .rst_csr(rst_csr),
    .rst_core_csr(rst_core_csr),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .clk(clk_shared),
    .clk_free(clk_core),
    .rst(rst_shared),
    .clear_cmd(clear_cmd),
    .flush_cmd(flush_cmd),
    .clear_running(clear_running),
    .flush_running(flush_running),
    .walk_interval(walk_interval),
    .map_valid(map_valid),
    .map_write(map_write),
    .map_addr(map_addr),
    .map_wdata(map_wdata),
    .map_done(map_done),
    .map_rdata(map_rdata),
    .drop_sequence(drop_sequence),
    .drop_foreign(drop_foreign),
    .drop_busy(drop_busy),
    .drop_overflow(drop_overflow),
    .retire(retire),
    .event_valid(event_valid),
    .event_kind(event_kind),
    .event_p(event_p),
    .event_q(event_q),
    .active(csr_active)
);

// Control
control #(
    .LANES(LANES)
) u_control (
    .clk(clk_shared),
    .rst(rst_shared),
    .clear_cmd(clear_cmd),
    .flush_cmd(flush_cmd),
    .lane_idle(lane_idle),
    .crossbar_idle(crossbar_idle),
    .bank_idle(bank_idle),
    .bank_busy(bank_busy),
    .hold(hold),
    .discard(discard),
    .discard_start(discard_start),
    .bank_clear(bank_clear),
    .bank_flush(bank_flush),
    .clear_running(clear_running),
    .flush_running(flush_running),
    .active(control_active)
);

// Scan chains are stitched in the layout flow
assign scan_out = 16'd0;

endmodule
