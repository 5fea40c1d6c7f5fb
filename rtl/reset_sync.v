// Reset synchronizer: asynchronous assertion, release after two flops.
// In test mode the pin drives the reset directly, so the tester controls it.
module reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire scan_mode,
    output wire rst_out_n
);

reg meta_n;
reg stable_n;

always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
        meta_n <= 1'b0;
        stable_n <= 1'b0;
    end else begin
        meta_n <= 1'b1;
        stable_n <= meta_n;
    end
end

assign rst_out_n = scan_mode ? rst_in_n : stable_n;

endmodule
