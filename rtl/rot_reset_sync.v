// Reset synchronizer that turns an asynchronous reset pin into a synchronous reset.
module rot_reset_sync #(
    parameter STAGES = 3
) (
    input  wire clk,
    input  wire async_rst_n,
    output wire rst_n
);

    // The kit's scan flops have no asynchronous reset, so the pin is sampled
    // like any asynchronous input and both edges leave STAGES cycles later.
    reg [STAGES-1:0] stage;

    always @(posedge clk) begin
        stage <= {stage[STAGES-2:0], async_rst_n};
    end

    assign rst_n = stage[STAGES-1];

endmodule
