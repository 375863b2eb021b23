// Bank write queue
module bank_queue #(
    parameter CLIENTS = 16,
    parameter BANK = 0
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,
    input  wire [3:0]   word_valid,
    input  wire [11:0]  word_bank,
    input  wire [27:0]  word_row,
    input  wire [255:0] word_data,
    output reg          write_enable,
    output reg  [6:0]   write_row,
    output reg  [63:0]  write_data
);

    // The write register is the oldest word, so the columns hold QUEUE_DEPTH - 1 words.
    // Columns are filled in turn, so a column never holds more than a quarter of them, rounded up.
    localparam QUEUE_DEPTH = 3 * ((CLIENTS + 3) / 4) + 1;
    localparam COLUMN_DEPTH = (QUEUE_DEPTH + 2) / 4;
    localparam ENTRIES = 4 * COLUMN_DEPTH;
    localparam COUNT_WIDTH = (ENTRIES > 15) ? 5 : 4;
    localparam WORD_WIDTH = 71;

    reg  [COUNT_WIDTH-1:0]  count;
    reg  [1:0]              write_column;
    reg  [1:0]              write_level;
    reg  [ENTRIES-1:0]      read_pointer;

    reg  [3:0]              match;
    reg  [3:0]              leading_match;
    reg  [7:0]              lane_column;
    reg  [1:0]              rank;
    reg  [2:0]              arrivals;
    reg  [2:0]              queued_count;
    reg  [2:0]              column_sum;
    reg  [1:0]              next_level;
    reg  [7:0]              column_level;
    reg  [3:0]              column_load;
    reg  [4*WORD_WIDTH-1:0] column_word;
    reg  [WORD_WIDTH-1:0]   head_word;

    wire                    empty;
    wire [1:0]              column_base;
    wire                    register_load;
    wire                    register_clock;
    wire [4*WORD_WIDTH-1:0] lane_word;
    wire [ENTRIES*WORD_WIDTH-1:0] entry_word;

    genvar lane_index;
    genvar entry_index;

    assign empty = (count == {COUNT_WIDTH{1'b0}});

    // Gather row and data of each lane
    generate
        for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1) begin : lane
            assign lane_word[WORD_WIDTH*lane_index +: WORD_WIDTH] = {word_row[7*lane_index +: 7], word_data[64*lane_index +: 64]};
        end
    endgenerate

    // The first arrival skips the columns when they are empty
    assign column_base = write_column - {1'b0, empty};

    // Rank the lanes that target this bank
    integer lane_number;
    always @(*) begin
        rank = 2'd0;
        arrivals = 3'd0;
        for (lane_number = 0; lane_number < 4; lane_number = lane_number + 1) begin
            match[lane_number] = word_valid[lane_number] & (word_bank[3*lane_number +: 3] == BANK);
            leading_match[lane_number] = match[lane_number] & (arrivals == 3'd0);
            lane_column[2*lane_number +: 2] = column_base + rank;
            rank = rank + {1'b0, match[lane_number]};
            arrivals = arrivals + {2'b0, match[lane_number]};
        end
        queued_count = arrivals - {2'b0, empty & (arrivals != 3'd0)};
    end

    // Route each lane to its column.
    // A word that goes straight to the write register also lands three entries past the write
    // position, which later arrivals overwrite before it can be read.
    integer column_number;
    integer route_lane;
    always @(*) begin
        column_load = 4'd0;
        column_word = {4*WORD_WIDTH{1'b0}};
        for (column_number = 0; column_number < 4; column_number = column_number + 1) begin
            for (route_lane = 0; route_lane < 4; route_lane = route_lane + 1) begin
                if (match[route_lane] & (lane_column[2*route_lane +: 2] == column_number)) begin
                    column_load[column_number] = 1'b1;
                    column_word[WORD_WIDTH*column_number +: WORD_WIDTH] = column_word[WORD_WIDTH*column_number +: WORD_WIDTH] | lane_word[WORD_WIDTH*route_lane +: WORD_WIDTH];
                end
            end
        end
    end

    // Pick the level that each column writes
    integer level_column;
    always @(*) begin
        next_level = (write_level == COLUMN_DEPTH - 1) ? 2'd0 : write_level + 2'd1;
        for (level_column = 0; level_column < 4; level_column = level_column + 1) begin
            column_level[2*level_column +: 2] = (level_column >= write_column) ? write_level : next_level;
        end
    end

    // Store entries through their own clock gates
    generate
        for (entry_index = 0; entry_index < ENTRIES; entry_index = entry_index + 1) begin : entry
            wire                  load;
            wire                  gated_clock;
            reg [WORD_WIDTH-1:0]  word;

            assign load = column_load[entry_index % 4] & (column_level[2*(entry_index % 4) +: 2] == entry_index / 4);

            clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (scan_en),
                .gated_clk   (gated_clock)
            );

            always @(posedge gated_clock) begin
                word <= column_word[WORD_WIDTH*(entry_index % 4) +: WORD_WIDTH];
            end

            assign entry_word[WORD_WIDTH*entry_index +: WORD_WIDTH] = word;
        end
    endgenerate

    // Select the oldest word for the write register
    integer head_entry;
    integer head_lane;
    always @(*) begin
        head_word = {WORD_WIDTH{1'b0}};
        for (head_entry = 0; head_entry < ENTRIES; head_entry = head_entry + 1) begin
            if (~empty & read_pointer[head_entry]) begin
                head_word = head_word | entry_word[WORD_WIDTH*head_entry +: WORD_WIDTH];
            end
        end
        for (head_lane = 0; head_lane < 4; head_lane = head_lane + 1) begin
            if (empty & leading_match[head_lane]) begin
                head_word = head_word | lane_word[WORD_WIDTH*head_lane +: WORD_WIDTH];
            end
        end
    end

    // Advance the write position
    always @(*) begin
        column_sum = {1'b0, write_column} + queued_count;
    end

    // Queue pointers and count
    always @(posedge clk) begin
        if (reset) begin
            count <= {COUNT_WIDTH{1'b0}};
            write_column <= 2'd0;
            write_level <= 2'd0;
            read_pointer <= {{(ENTRIES-1){1'b0}}, 1'b1};
            write_enable <= 1'b0;
        end else begin
            count <= count + queued_count - {{(COUNT_WIDTH-1){1'b0}}, ~empty};
            write_column <= column_sum[1:0];
            if (column_sum[2]) begin
                write_level <= next_level;
            end
            if (~empty) begin
                read_pointer <= {read_pointer[ENTRIES-2:0], read_pointer[ENTRIES-1]};
            end
            write_enable <= register_load;
        end
    end

    // Load the write register
    assign register_load = ~empty | (arrivals != 3'd0);

    clock_gate u_register_gate (
        .clk         (clk),
        .enable      (register_load),
        .test_enable (scan_en),
        .gated_clk   (register_clock)
    );

    always @(posedge register_clock) begin
        write_row <= head_word[70:64];
        write_data <= head_word[63:0];
    end

endmodule
