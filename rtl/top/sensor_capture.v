// Sensor reading capture
module sensor_capture (
    input  wire        clk,
    input  wire        reset,

    input  wire [10:0] held_word,
    input  wire        held_toggle,

    output reg  [9:0]  reading,
    output reg         alarm,
    output reg         arrived
);

    reg  toggle_last;

    wire toggle_seen;
    wire capture;

    // Synchronize the toggle
    synchronizer #(
        .WIDTH (1)
    ) u_toggle_sync (
        .clk      (clk),
        .data_in  (held_toggle),
        .data_out (toggle_seen)
    );

    // Follow the toggle through reset so that no stale edge is taken afterwards
    always @(posedge clk) begin
        toggle_last <= toggle_seen;
    end

    // Capture the held word on each toggle
    assign capture = toggle_seen ^ toggle_last;

    always @(posedge clk) begin
        if (capture) begin
            {alarm, reading} <= held_word;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            arrived <= 1'b0;
        end else if (capture) begin
            arrived <= 1'b1;
        end
    end

endmodule
