// Member coefficients, bank hash and P and Q products of the update queue's head
module lane_multiply (
    input  wire         clk,
    input  wire         rst,
    input  wire         discarding,
    input  wire         update_available,
    output wire         update_pop,
    input  wire [127:0] update_signature,
    input  wire [6:0]   update_sector,
    input  wire [18:0]  update_period,
    input  wire [11:0]  update_entry,
    output reg          upd_valid,
    input  wire         upd_ready,
    output reg  [2:0]   upd_bank,
    output reg  [7:0]   upd_addr,
    output reg  [22:0]  upd_tag,
    output reg  [127:0] upd_p,
    output reg  [127:0] upd_q,
    output wire         active
);

// GF(2^8) products by powers of alpha, polynomial 0x11D
function automatic [7:0] times_alpha;
    input [7:0] value;
    times_alpha = {value[6:0], 1'b0} ^ ({8{value[7]}} & 8'h1d);
endfunction

function automatic [7:0] times_alpha2;
    input [7:0] value;
    times_alpha2 = times_alpha(times_alpha(value));
endfunction

function automatic [7:0] times_alpha4;
    input [7:0] value;
    times_alpha4 = times_alpha2(times_alpha2(value));
endfunction

// Handshake of the two stages
reg coefficient_valid;

wire output_free = ~upd_valid | upd_ready;
wire coefficient_free = ~coefficient_valid | output_free;

assign update_pop = update_available & coefficient_free;

always @(posedge clk) begin
    if (rst | discarding) begin
        coefficient_valid <= 1'b0;
        upd_valid <= 1'b0;
    end else begin
        if (coefficient_free)
            coefficient_valid <= update_available;
        if (output_free)
            upd_valid <= coefficient_valid;
    end
end

// Coefficient stage
// Data members 0 to 7 have P 1 and Q g^m, member 8 (P) has P 1 and Q 0, member 9 (Q) has P 0 and Q 1.
wire [7:0] stripe = update_entry[11:4];
wire [3:0] member = update_entry[3:0];

reg [127:0] coefficient_signature;
reg p_enable;
reg q_enable;
reg [2:0] q_power;
reg [2:0] coefficient_bank;
reg [7:0] coefficient_addr;
reg [22:0] coefficient_tag;

always @(posedge clk) begin
    if (coefficient_free) begin
        coefficient_signature <= update_signature;
        p_enable <= member != 4'd9;
        q_enable <= member != 4'd8;
        q_power <= member[3] ? 3'd0 : member[2:0];
        coefficient_bank <= stripe[2:0] ^ update_sector[2:0];
        coefficient_addr <= {stripe[7:3] ^ {1'b0, update_sector[6:3]}, update_sector[2:0]};
        coefficient_tag <= {update_period, update_sector[6:3]};
    end
end

// Multiply stage
reg [127:0] q_product;
reg [7:0] scaled;
integer k;

always @* begin
    for (k = 0; k < 16; k = k + 1) begin
        scaled = coefficient_signature[8*k +: 8];
        if (q_power[0])
            scaled = times_alpha(scaled);
        if (q_power[1])
            scaled = times_alpha2(scaled);
        if (q_power[2])
            scaled = times_alpha4(scaled);
        q_product[8*k +: 8] = scaled & {8{q_enable}};
    end
end

always @(posedge clk) begin
    if (output_free) begin
        upd_bank <= coefficient_bank;
        upd_addr <= coefficient_addr;
        upd_tag <= coefficient_tag;
        upd_p <= coefficient_signature & {128{p_enable}};
        upd_q <= q_product;
    end
end

assign active = coefficient_valid | upd_valid;

endmodule
