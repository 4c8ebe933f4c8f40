// Level synchronizer into the clock domain of clk.
module rot_sync #(
    parameter STAGES = 2,
    parameter RESET_VALUE = 1'b0
) (
    input  wire clk,
    input  wire rst_n,
    input  wire async_in,
    output wire sync_out
);

    reg [STAGES-1:0] stage;

    always @(posedge clk) begin
        if (!rst_n)
            stage <= {STAGES{RESET_VALUE}};
        else
            stage <= {stage[STAGES-2:0], async_in};
    end

    assign sync_out = stage[STAGES-1];

endmodule
