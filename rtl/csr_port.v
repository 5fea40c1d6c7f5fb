// Register port pins on clk_csr and the handshake with the core domain. A registered request is passed to
// the core once the core's previous acknowledge has been seen low, and the synchronized acknowledge loads the
// core's held read data and raises csr_ack, which falls at the first edge that sees csr_req low. No
// acknowledge is taken while the core is in reset, so a request that a core reset cut is performed after it.
module csr_port (
    input  wire clk_csr,
    input  wire rst_csr,
    input  wire rst_core_csr,
    input  wire csr_req,
    input  wire csr_we,
    input  wire [9:0] csr_word,
    input  wire [31:0] csr_wdata,
    output wire csr_ack,
    output wire [31:0] csr_rdata,
    output wire port_req,
    output wire port_we,
    output wire [9:0] port_word,
    output wire [31:0] port_wdata,
    input  wire core_ack,
    input  wire [31:0] core_rdata
);

// Pin registers
reg request_pin;
reg write_pin;
reg [9:0] word_pin;
reg [31:0] data_pin;

always @(posedge clk_csr) begin
    if (rst_csr)
        request_pin <= 1'b0;
    else
        request_pin <= csr_req;
end

always @(posedge clk_csr) begin
    write_pin <= csr_we;
    word_pin <= csr_word;
    data_pin <= csr_wdata;
end

// Handshake with the core
wire ack_sync;
reg request_core;
reg ack;
reg [31:0] rdata;

sync_bit u_sync_ack (
    .clk(clk_csr),
    .d(core_ack),
    .q(ack_sync)
);

// The core reset, synchronized to clk_csr, blocks the acknowledge from its assertion until one edge after its
// synchronized release. The first acknowledge taken after that was sampled at least one clk_csr cycle after
// rst_core_n rose, when the acknowledge of a request that the reset cut has long fallen (at most five core
// cycles after the assertion), so that request is performed again instead of being acknowledged.
reg core_reset_held;

always @(posedge clk_csr) begin
    core_reset_held <= rst_core_csr;
end

wire core_in_reset = rst_core_csr | core_reset_held;
wire complete = request_core & ack_sync & ~core_in_reset;

// The core reset also drops the request, so a request register that the port's own reset has not
// cleared since power-up never reaches the core. A request the master still holds is raised again
// after the core reset and performed then.
always @(posedge clk_csr) begin
    if (rst_csr) begin
        request_core <= 1'b0;
        ack <= 1'b0;
    end else begin
        if (complete | rst_core_csr)
            request_core <= 1'b0;
        else if (request_pin & ~ack & ~ack_sync)
            request_core <= 1'b1;
        ack <= (ack | complete) & csr_req;
    end
end

always @(posedge clk_csr) begin
    if (complete)
        rdata <= core_rdata;
end

assign csr_ack = ack;
assign csr_rdata = rdata;
assign port_req = request_core;
assign port_we = write_pin;
assign port_word = word_pin;
assign port_wdata = data_pin;

endmodule
