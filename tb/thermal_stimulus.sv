// Thermal sensor stimulus
package thermal_stimulus;

  logic [9:0] reading = 10'd0;
  logic       alarm = 1'b0;

endpackage
