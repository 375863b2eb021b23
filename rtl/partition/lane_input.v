// Lane input registers
module lane_input (
    input  wire         clk,
    input  wire [263:0] pcs_block,
    input  wire [3:0]   pcs_valid,
    input  wire [23:0]  pcs_slot,
    output reg  [263:0] lane_block,
    output reg  [3:0]   lane_valid,
    output reg  [23:0]  lane_slot
);

    // The top leaves little of the period before these pins, so the lanes
    // are captured with no gate in front, including reset. The calendar
    // stage discards anything captured while the partition is in reset.
    always @(posedge clk) begin
        lane_block <= pcs_block;
        lane_valid <= pcs_valid;
        lane_slot <= pcs_slot;
    end

endmodule
