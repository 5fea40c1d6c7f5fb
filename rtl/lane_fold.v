// Sector fold of one beat, the sum of its four 16-byte groups times the power of alpha of the beat
module lane_fold (
    input  wire         clk,
    input  wire [511:0] data,
    input  wire [2:0]   beat,
    output reg  [127:0] term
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

function automatic [7:0] times_alpha3;
    input [7:0] value;
    times_alpha3 = times_alpha(times_alpha2(value));
endfunction

function automatic [7:0] times_alpha4;
    input [7:0] value;
    times_alpha4 = times_alpha2(times_alpha2(value));
endfunction

function automatic [7:0] times_alpha8;
    input [7:0] value;
    times_alpha8 = times_alpha4(times_alpha4(value));
endfunction

function automatic [7:0] times_alpha16;
    input [7:0] value;
    times_alpha16 = times_alpha8(times_alpha8(value));
endfunction

integer k;

// Group sum g0 + alpha g1 + alpha^2 g2 + alpha^3 g3 (fold 1)
reg [127:0] group_sum_next;

always @* begin
    for (k = 0; k < 16; k = k + 1) begin
        group_sum_next[8*k +: 8] = data[8*k +: 8] ^ times_alpha(data[128 + 8*k +: 8]) ^ times_alpha2(data[256 + 8*k +: 8]) ^ times_alpha3(data[384 + 8*k +: 8]);
    end
end

reg [127:0] group_sum;
reg [2:0] group_beat;

always @(posedge clk) begin
    group_sum <= group_sum_next;
    group_beat <= beat;
end

// Times alpha^(4b), one conditional step per bit of b (fold 2)
reg [127:0] term_next;
reg [7:0] scaled;

always @* begin
    for (k = 0; k < 16; k = k + 1) begin
        scaled = group_sum[8*k +: 8];
        if (group_beat[0])
            scaled = times_alpha4(scaled);
        if (group_beat[1])
            scaled = times_alpha8(scaled);
        if (group_beat[2])
            scaled = times_alpha16(scaled);
        term_next[8*k +: 8] = scaled;
    end
end

always @(posedge clk) begin
    term <= term_next;
end

endmodule
