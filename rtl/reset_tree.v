// Core reset tree: two shared stages, then one last-stage register per lane, per bank and for the shared logic
module reset_tree #(
    parameter LANES = 4
) (
    input  wire clk,
    input  wire rst_n,
    output wire rst_ready,
    output wire [LANES-1:0] rst_lane,
    output wire [7:0] rst_bank,
    output wire rst_shared
);

reg first;
reg second;

always @(posedge clk) begin
    first <= ~rst_n;
    second <= first;
end

assign rst_ready = first;

genvar l;
genvar b;

// The last-stage copies are equal, and each is kept so that it drives its own region of the die
generate
    for (l = 0; l < LANES; l = l + 1) begin : gen_lane
        reg lane_reset;

        (* keep *)
        always @(posedge clk)
            lane_reset <= second;

        assign rst_lane[l] = lane_reset;
    end

    for (b = 0; b < 8; b = b + 1) begin : gen_bank
        reg bank_reset;

        (* keep *)
        always @(posedge clk)
            bank_reset <= second;

        assign rst_bank[b] = bank_reset;
    end
endgenerate

reg shared_reset;

(* keep *)
always @(posedge clk)
    shared_reset <= second;

assign rst_shared = shared_reset;

endmodule
