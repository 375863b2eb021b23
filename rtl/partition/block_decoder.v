// 64b/66b block decoder
module block_decoder (
    input  wire        clk,
    input  wire [65:0] block,
    output reg  [1:0]  block_class,
    output reg  [2:0]  block_count,
    output reg  [63:0] block_word
);

    localparam CLASS_DATA = 2'd0;
    localparam CLASS_TERMINATE = 2'd1;
    localparam CLASS_START = 2'd2;
    localparam CLASS_OTHER = 2'd3;

    wire [1:0]  sync;
    wire [63:0] payload;
    wire [7:0]  block_type;
    wire [63:0] shifted;

    reg         terminate;
    reg  [2:0]  count;
    reg  [1:0]  next_class;
    reg  [63:0] next_word;

    integer k;

    assign sync = block[1:0];
    assign payload = block[65:2];
    assign block_type = payload[7:0];
    assign shifted = {8'h00, payload[63:8]};

    // Map terminate types to their byte count
    always @(*) begin
        terminate = 1'b1;
        count = 3'd0;
        case (block_type)
            8'h87: count = 3'd0;
            8'h99: count = 3'd1;
            8'hAA: count = 3'd2;
            8'hB4: count = 3'd3;
            8'hCC: count = 3'd4;
            8'hD2: count = 3'd5;
            8'hE1: count = 3'd6;
            8'hFF: count = 3'd7;
            default: terminate = 1'b0;
        endcase
    end

    // Classify the block
    // Idle, ordered set and every malformed block act alike on a client, so
    // they share one class and the idle bytes are not examined.
    always @(*) begin
        if (sync == 2'b01) begin
            next_class = CLASS_DATA;
        end else if (sync == 2'b10 && terminate) begin
            next_class = CLASS_TERMINATE;
        end else if (sync == 2'b10 && block_type == 8'h78) begin
            next_class = CLASS_START;
        end else begin
            next_class = CLASS_OTHER;
        end
    end

    // Align terminate bytes to byte 0 and zero the rest
    always @(*) begin
        for (k = 0; k < 8; k = k + 1) begin
            if (sync == 2'b01) begin
                next_word[8*k +: 8] = payload[8*k +: 8];
            end else if (k < count) begin
                next_word[8*k +: 8] = shifted[8*k +: 8];
            end else begin
                next_word[8*k +: 8] = 8'h00;
            end
        end
    end

    always @(posedge clk) begin
        block_class <= next_class;
        block_count <= count;
        block_word <= next_word;
    end

endmodule
