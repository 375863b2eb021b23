// Row descriptors and ready rows
module row_tracker #(
    parameter CLIENTS = 16
) (
    input  wire                 clk,
    input  wire                 reset,
    input  wire                 scan_en,
    input  wire [4:0]           desc_valid,
    input  wire [34:0]          desc_row,
    input  wire [4:0]           desc_end,
    input  wire [4:0]           desc_error,
    input  wire [29:0]          desc_bytes,
    input  wire [2*CLIENTS-1:0] rows_done,
    input  wire [7*CLIENTS-1:0] region_base,
    input  wire [8*CLIENTS-1:0] region_count,
    input  wire [CLIENTS-1:0]   region_flush,
    input  wire [CLIENTS-1:0]   pick,
    output wire [CLIENTS-1:0]   ready,
    output wire [7*CLIENTS-1:0] read_rows,
    input  wire [7:0]           lookup_high,
    input  wire [15:0]          lookup_low,
    output wire                 lookup_end,
    output wire                 lookup_error,
    output wire [5:0]           lookup_bytes
);

    // A word that leaves the front in cycle t enters its bank queue at edge t+1 and, with at
    // most QUEUE_DEPTH-1 words ahead of it, is in the SRAM by edge t+1+QUEUE_DEPTH. A completion
    // in cycle t raises the ready count at edge t+READY_DELAY, the reader picks the row at the
    // next edge and reads the banks at t+READY_DELAY+2, so READY_DELAY = QUEUE_DEPTH is the
    // least delay for which the read follows the last write. This holds because the front never
    // completes a row before the cycle that carries its last word.
    localparam QUEUE_DEPTH = 3 * ((CLIENTS + 3) / 4) + 1;
    localparam READY_DELAY = QUEUE_DEPTH;
    localparam STAGES = READY_DELAY - 1;
    localparam LINE_WIDTH = 2 * CLIENTS;

    reg  [4:0]                   port_enable;
    reg  [39:0]                  port_high;
    reg  [79:0]                  port_low;
    reg  [7:0]                   lookup_word;
    reg  [LINE_WIDTH-1:0]        keep;
    reg  [LINE_WIDTH*STAGES-1:0] delay_line;
    wire [7*CLIENTS-1:0]         read_row;

    wire [39:0]                  port_descriptor;
    wire [8*128-1:0]             table_word;
    wire [LINE_WIDTH-1:0]        completed;

    genvar port_index;
    genvar row_index;
    genvar client_index;

    // Pack the descriptor ports
    generate
        for (port_index = 0; port_index < 5; port_index = port_index + 1) begin : port
            assign port_descriptor[8*port_index +: 8] = {desc_bytes[6*port_index +: 6], desc_error[port_index], desc_end[port_index]};
        end
    endgenerate

    // Drop a port that a higher port overrides on the same row
    integer lower;
    integer higher;
    always @(*) begin
        for (lower = 0; lower < 5; lower = lower + 1) begin
            port_enable[lower] = desc_valid[lower];
            for (higher = lower + 1; higher < 5; higher = higher + 1) begin
                if (desc_valid[higher] & (desc_row[7*higher +: 7] == desc_row[7*lower +: 7])) begin
                    port_enable[lower] = 1'b0;
                end
            end
        end
    end

    // Decode the row of each port in two halves
    integer decode_port;
    integer decode_value;
    always @(*) begin
        for (decode_port = 0; decode_port < 5; decode_port = decode_port + 1) begin
            for (decode_value = 0; decode_value < 8; decode_value = decode_value + 1) begin
                port_high[8*decode_port + decode_value] = port_enable[decode_port] & (desc_row[7*decode_port + 4 +: 3] == decode_value);
            end
            for (decode_value = 0; decode_value < 16; decode_value = decode_value + 1) begin
                port_low[16*decode_port + decode_value] = (desc_row[7*decode_port +: 4] == decode_value);
            end
        end
    end

    // Descriptor table
    generate
        for (row_index = 0; row_index < 128; row_index = row_index + 1) begin : row
            reg  [4:0]  hit;
            reg  [7:0]  next_word;
            reg  [7:0]  word;
            wire        gated_clock;

            integer write_port;
            always @(*) begin
                next_word = 8'd0;
                for (write_port = 0; write_port < 5; write_port = write_port + 1) begin
                    hit[write_port] = port_high[8*write_port + row_index / 16] & port_low[16*write_port + row_index % 16];
                    if (hit[write_port]) begin
                        next_word = next_word | port_descriptor[8*write_port +: 8];
                    end
                end
            end

            clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (|hit),
                .test_enable (scan_en),
                .gated_clk   (gated_clock)
            );

            always @(posedge gated_clock) begin
                word <= next_word;
            end

            assign table_word[8*row_index +: 8] = word;
        end
    endgenerate

    // Read the descriptor of the picked row
    integer lookup_index;
    always @(*) begin
        lookup_word = 8'd0;
        for (lookup_index = 0; lookup_index < 128; lookup_index = lookup_index + 1) begin
            if (lookup_high[lookup_index / 16] & lookup_low[lookup_index % 16]) begin
                lookup_word = lookup_word | table_word[8*lookup_index +: 8];
            end
        end
    end

    assign lookup_end = lookup_word[0];
    assign lookup_error = lookup_word[1];
    assign lookup_bytes = lookup_word[7:2];

    // Clear a flushed client in every stage
    integer keep_client;
    always @(*) begin
        for (keep_client = 0; keep_client < CLIENTS; keep_client = keep_client + 1) begin
            keep[2*keep_client +: 2] = {2{~region_flush[keep_client]}};
        end
    end

    // Delay completions by READY_DELAY cycles
    integer stage;
    always @(posedge clk) begin
        if (reset) begin
            delay_line <= {(LINE_WIDTH*STAGES){1'b0}};
        end else begin
            delay_line[LINE_WIDTH-1:0] <= rows_done & keep;
            for (stage = 1; stage < STAGES; stage = stage + 1) begin
                delay_line[LINE_WIDTH*stage +: LINE_WIDTH] <= delay_line[LINE_WIDTH*(stage-1) +: LINE_WIDTH] & keep;
            end
        end
    end

    assign completed = delay_line[LINE_WIDTH*(STAGES-1) +: LINE_WIDTH];

    // Ready count and read row of each client
    // A pick is taken from the count one cycle late, so the pick only loads the taken flags.
    // Until then the ready flag and read row are those left after the pick.
    generate
        for (client_index = 0; client_index < CLIENTS; client_index = client_index + 1) begin : client
            wire [6:0] base;
            wire [6:0] last_row;
            wire [6:0] next_row;
            wire [7:0] count_kept;
            wire [7:0] count_left;
            reg  [6:0] current_row;
            reg  [7:0] current_count;
            reg        any_row;
            reg        two_rows;
            reg        taken;

            assign base = region_base[7*client_index +: 7];
            assign last_row = base + region_count[8*client_index +: 7] - 7'd1;
            assign next_row = (current_row == last_row) ? base : current_row + 7'd1;

            // Add the completions and take the last pick
            assign count_kept = current_count + {6'd0, completed[2*client_index +: 2]};
            assign count_left = count_kept - {7'd0, taken};

            always @(posedge clk) begin
                if (reset) begin
                    current_count <= 8'd0;
                    current_row <= 7'd0;
                    any_row <= 1'b0;
                    two_rows <= 1'b0;
                    taken <= 1'b0;
                end else if (region_flush[client_index]) begin
                    current_count <= 8'd0;
                    current_row <= base;
                    any_row <= 1'b0;
                    two_rows <= 1'b0;
                    taken <= 1'b0;
                end else begin
                    current_count <= count_left;
                    any_row <= count_left != 8'd0;
                    two_rows <= count_left > 8'd1;
                    taken <= pick[client_index];
                    if (taken) begin
                        current_row <= next_row;
                    end
                end
            end

            assign read_row[7*client_index +: 7] = taken ? next_row : current_row;
            assign ready[client_index] = taken ? two_rows : any_row;
        end
    endgenerate

    assign read_rows = read_row;

endmodule
