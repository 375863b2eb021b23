// Thermal sensor stub
(* blackbox *)
module thermal_sensor (
    input  wire       clk,
    input  wire       enable,
    output wire [9:0] reading,
    output wire       alarm
);

endmodule
