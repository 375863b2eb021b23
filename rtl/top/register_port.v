// Register port front end
module register_port (
    input  wire        reg_clk,
    input  wire        reg_reset,
    input  wire        scan_en,

    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [15:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,

    output reg         request_level,
    output reg         request_write,
    output reg  [15:0] request_address,
    output reg  [31:0] request_data,
    input  wire        engine_ack,
    input  wire        engine_busy,
    input  wire [31:0] engine_rdata
);

    reg  [1:0] refill;

    wire       ack_seen;
    wire       busy_seen;
    wire       start;
    wire       done;
    wire       request_clk;
    wire       response_clk;

    // Synchronize engine levels
    synchronizer #(
        .WIDTH (2)
    ) u_engine_sync (
        .clk      (reg_clk),
        .data_in  ({engine_busy, engine_ack}),
        .data_out ({busy_seen, ack_seen})
    );

    // Accept only once the synchronizers show an idle engine
    assign start = reg_req & ~reg_ack & ~request_level & ~ack_seen & ~busy_seen & refill[1];
    assign done = request_level & ack_seen;

    // Handshake state
    always @(posedge reg_clk) begin
        if (reg_reset) begin
            refill <= 2'b00;
            request_level <= 1'b0;
            reg_ack <= 1'b0;
        end else begin
            refill <= {refill[0], 1'b1};
            if (start) begin
                request_level <= 1'b1;
            end else if (done) begin
                request_level <= 1'b0;
            end
            if (done) begin
                reg_ack <= 1'b1;
            end else if (~reg_req) begin
                reg_ack <= 1'b0;
            end
        end
    end

    // Hold the request word
    clock_gate u_request_gate (
        .clk         (reg_clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk) begin
        request_write <= reg_write;
        request_address <= reg_addr;
        request_data <= reg_wdata;
    end

    // Capture read data with the acknowledge
    clock_gate u_response_gate (
        .clk         (reg_clk),
        .enable      (done),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    always @(posedge response_clk) begin
        reg_rdata <= engine_rdata;
    end

endmodule
