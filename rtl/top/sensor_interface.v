// Thermal sensor interface
module sensor_interface (
    input  wire        sensor_clk,
    input  wire        sensor_reset,

    output reg         sensor_enable,
    input  wire [9:0]  sensor_reading,
    input  wire        sensor_alarm_in,

    output reg  [10:0] held_word,
    output reg         held_toggle,
    output reg         sensor_alarm
);

    reg [9:0] reading;
    reg [3:0] sample_count;

    // Register the sensor outputs
    always @(posedge sensor_clk) begin
        reading <= sensor_reading;
    end

    // Hold every sixteenth sample for the core
    always @(posedge sensor_clk) begin
        if (sample_count == 4'd15) begin
            held_word <= {sensor_alarm, reading};
        end
    end

    // Control state
    always @(posedge sensor_clk) begin
        if (sensor_reset) begin
            sensor_enable <= 1'b0;
            sensor_alarm <= 1'b0;
            sample_count <= 4'd0;
        end else begin
            sensor_enable <= 1'b1;
            sensor_alarm <= sensor_alarm_in;
            sample_count <= sample_count + 4'd1;
        end
    end

    // Flip the toggle with each held word
    // The toggle has no reset, since the core takes every edge of it as a new reading; it holds its
    // value through a sensor reset and from power-up until the first held word.
    always @(posedge sensor_clk) begin
        if (!sensor_reset && sample_count == 4'd15) begin
            held_toggle <= ~held_toggle;
        end
    end

endmodule
