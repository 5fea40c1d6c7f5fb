// Chunk row (chunk mod 40) after one stage and period (chunk / 40) after two
module lane_locate (
    input  wire        clk,
    input  wire [23:0] chunk,
    output reg  [5:0]  row,
    output reg  [18:0] period
);

// We divide chunk / 8 by 5 in hexadecimal digits. Since 16 is 1 mod 5, the remainder after each
// digit is the sum of the digits above it mod 5, so all remainders come from a short prefix tree.
function automatic [2:0] mod5;
    input [4:0] value;
    reg [4:0] fives;
    reg [4:0] reduced;
    begin
        fives = {4'b0000, value >= 5'd5} + {4'b0000, value >= 5'd10} + {4'b0000, value >= 5'd15};
        reduced = value - {fives[2:0], 2'b00} - fives;
        mod5 = reduced[2:0];
    end
endfunction

// (16 remainder + digit) / 5 = 3 remainder + (remainder + digit) / 5
function automatic [3:0] quotient_digit;
    input [2:0] remainder;
    input [3:0] digit;
    reg [4:0] sum;
    reg [3:0] fives;
    begin
        sum = {2'b00, remainder} + {1'b0, digit};
        fives = {3'b000, sum >= 5'd5} + {3'b000, sum >= 5'd10} + {3'b000, sum >= 5'd15};
        quotient_digit = {remainder, 1'b0} + {1'b0, remainder} + fives;
    end
endfunction

wire [20:0] eighths = chunk[23:3];

// Digit residues and prefix remainders (stage 1)
wire [2:0] residue0 = mod5({1'b0, eighths[3:0]});
wire [2:0] residue1 = mod5({1'b0, eighths[7:4]});
wire [2:0] residue2 = mod5({1'b0, eighths[11:8]});
wire [2:0] residue3 = mod5({1'b0, eighths[15:12]});
wire [2:0] residue4 = mod5({1'b0, eighths[19:16]});

wire [2:0] pair32 = mod5({2'b00, residue3} + {2'b00, residue2});
wire [2:0] pair10 = mod5({2'b00, residue1} + {2'b00, residue0});
wire [2:0] remainder4 = mod5({4'b0000, eighths[20]} + {2'b00, residue4});
wire [2:0] remainder3 = mod5({2'b00, remainder4} + {2'b00, residue3});
wire [2:0] remainder2 = mod5({2'b00, remainder4} + {2'b00, pair32});
wire [2:0] remainder1 = mod5({2'b00, remainder2} + {2'b00, residue1});
wire [2:0] remainder0 = mod5({2'b00, remainder2} + {2'b00, pair10});

reg [20:0] digits;
reg [11:0] remainders;

always @(posedge clk) begin
    row <= {remainder0, chunk[2:0]};
    digits <= eighths;
    remainders <= {remainder4, remainder3, remainder2, remainder1};
end

// Quotient digits (stage 2)
wire [3:0] quotient4 = quotient_digit({2'b00, digits[20]}, digits[19:16]);
wire [3:0] quotient3 = quotient_digit(remainders[11:9], digits[15:12]);
wire [3:0] quotient2 = quotient_digit(remainders[8:6], digits[11:8]);
wire [3:0] quotient1 = quotient_digit(remainders[5:3], digits[7:4]);
wire [3:0] quotient0 = quotient_digit(remainders[2:0], digits[3:0]);

always @(posedge clk) begin
    period <= {quotient4[2:0], quotient3, quotient2, quotient1, quotient0};
end

endmodule
