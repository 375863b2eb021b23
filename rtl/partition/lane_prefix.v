// Lane prefix
module lane_prefix (
    input  wire         clk,
    input  wire [3:0]   lane_hit,
    input  wire [19:0]  lane_client,
    input  wire [7:0]   lane_class,
    input  wire [11:0]  lane_count,
    input  wire [255:0] lane_word,
    input  wire         close_valid,
    input  wire [4:0]   close_client,
    output reg  [3:0]   prefix_valid,
    output reg  [19:0]  prefix_client,
    output reg  [7:0]   prefix_class,
    output reg  [11:0]  prefix_count,
    output reg  [255:0] prefix_word,
    output reg  [3:0]   prefix_last,
    output reg  [3:0]   prefix_boundary,
    output reg  [7:0]   prefix_leading,
    output reg  [3:0]   prefix_opening,
    output reg  [3:0]   prefix_in_packet,
    output reg  [7:0]   prefix_words,
    output reg  [15:0]  prefix_written,
    output reg  [7:0]   prefix_completed,
    output reg  [3:0]   after_boundary,
    output reg  [11:0]  after_leading,
    output reg  [3:0]   after_opening,
    output reg  [3:0]   after_in_packet,
    output reg  [3:0]   after_data_in_packet,
    output reg  [7:0]   after_words,
    output reg  [15:0]  after_written,
    output reg  [15:0]  after_completed,
    output reg  [15:0]  after_opened,
    output reg          prefix_close_valid,
    output reg  [4:0]   prefix_close_client
);

    // Results that depend on region full come in two variants, room at
    // index 0 and full at index 1 (lane l of variant v at bits [4v+l] or
    // [8v+2l +: 2]), because full is only decided in the next stage.

    localparam CLASS_DATA = 2'd0;
    localparam CLASS_TERMINATE = 2'd1;
    localparam CLASS_START = 2'd2;

    reg [3:0]  data;
    reg [3:0]  start;
    reg [3:0]  carries;
    reg [15:0] same;
    reg [3:0]  last;

    reg [3:0]  boundary;
    reg [7:0]  leading;
    reg [3:0]  opening;
    reg [3:0]  in_packet;
    reg [7:0]  tail_data;
    reg [3:0]  empty;
    reg [7:0]  add_word;
    reg [7:0]  add_row;
    reg [7:0]  add_open;
    reg [15:0] written;
    reg [7:0]  completed;
    reg [7:0]  opened;

    reg [11:0] next_leading;
    reg [7:0]  next_words;
    reg [15:0] next_written;
    reg [15:0] next_completed;
    reg [15:0] next_opened;

    reg        active;
    reg        full;

    integer lane;
    integer earlier;
    integer later;
    integer variant;

    // Classify lanes
    always @(*) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            data[lane] = lane_class[2*lane +: 2] == CLASS_DATA;
            start[lane] = lane_class[2*lane +: 2] == CLASS_START;
            carries[lane] = (lane_class[2*lane +: 2] == CLASS_TERMINATE) & (lane_count[3*lane +: 3] != 3'd0);
        end
    end

    // Compare clients in lane order
    always @(*) begin
        same = 16'd0;
        for (lane = 1; lane < 4; lane = lane + 1) begin
            for (earlier = 0; earlier < lane; earlier = earlier + 1) begin
                same[4*lane + earlier] = lane_hit[lane] & lane_hit[earlier] & (lane_client[5*lane +: 5] == lane_client[5*earlier +: 5]);
            end
        end
    end

    // Mark the last lane of each client
    always @(*) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            last[lane] = lane_hit[lane];
            for (later = lane + 1; later < 4; later = later + 1) begin
                last[lane] = last[lane] & ~same[4*later + lane];
            end
        end
    end

    // Summarize earlier lanes of the same client
    // Up to the first non-data block only data blocks are counted, because
    // their effect depends on the client state the loop holds. After it the
    // client state is known here and is followed block by block.
    always @(*) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            boundary[lane] = 1'b0;
            leading[2*lane +: 2] = 2'd0;
            opening[lane] = 1'b0;
            in_packet[lane] = 1'b0;
            tail_data[2*lane +: 2] = 2'd0;
            for (variant = 0; variant < 2; variant = variant + 1) begin
                written[8*variant + 2*lane +: 2] = 2'd0;
                completed[4*variant + lane] = 1'b0;
                opened[4*variant + lane] = 1'b0;
            end
            for (earlier = 0; earlier < lane; earlier = earlier + 1) begin
                if (same[4*lane + earlier]) begin
                    if (data[earlier]) begin
                        tail_data[2*lane +: 2] = tail_data[2*lane +: 2] + 2'd1;
                    end else begin
                        in_packet[lane] = start[earlier];
                        tail_data[2*lane +: 2] = 2'd0;
                    end
                    if (~boundary[earlier]) begin
                        leading[2*lane +: 2] = leading[2*lane +: 2] + {1'b0, data[earlier]};
                        opening[lane] = opening[lane] | carries[earlier];
                    end
                    boundary[lane] = boundary[lane] | ~data[earlier];
                    for (variant = 0; variant < 2; variant = variant + 1) begin
                        written[8*variant + 2*lane +: 2] = written[8*variant + 2*lane +: 2] + {1'b0, add_word[4*variant + earlier]};
                        completed[4*variant + lane] = completed[4*variant + lane] | add_row[4*variant + earlier];
                        opened[4*variant + lane] = opened[4*variant + lane] | add_open[4*variant + earlier];
                    end
                end
            end

            // Follow this lane from the known state
            empty[lane] = tail_data[2*lane +: 2] == 2'd0;
            for (variant = 0; variant < 2; variant = variant + 1) begin
                full = variant;
                active = boundary[lane] & in_packet[lane] & ~(full & ~empty[lane]);
                add_word[4*variant + lane] = active & (data[lane] | carries[lane]) & ~(empty[lane] & full);
                add_row[4*variant + lane] = active & ~data[lane] & (~empty[lane] | (carries[lane] & ~full));
                add_open[4*variant + lane] = active & empty[lane] & ~full & (data[lane] | carries[lane]);
            end
        end
    end

    // Summarize up to and including each lane
    always @(*) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            next_leading[3*lane +: 3] = {1'b0, leading[2*lane +: 2]} + {2'd0, data[lane] & ~boundary[lane]};
            next_words[2*lane +: 2] = data[lane] ? tail_data[2*lane +: 2] + 2'd1 : 2'd0;
            for (variant = 0; variant < 2; variant = variant + 1) begin
                next_written[8*variant + 2*lane +: 2] = written[8*variant + 2*lane +: 2] + {1'b0, add_word[4*variant + lane]};
                next_completed[8*variant + 2*lane +: 2] = {1'b0, completed[4*variant + lane]} + {1'b0, add_row[4*variant + lane]};
                next_opened[8*variant + 2*lane +: 2] = {1'b0, opened[4*variant + lane]} + {1'b0, add_open[4*variant + lane]};
            end
        end
    end

    always @(posedge clk) begin
        prefix_valid <= lane_hit;
        prefix_client <= lane_client;
        prefix_class <= lane_class;
        prefix_count <= lane_count;
        prefix_word <= lane_word;
        prefix_last <= last;
        prefix_boundary <= boundary;
        prefix_leading <= leading;
        prefix_opening <= opening;
        prefix_in_packet <= in_packet;
        prefix_words <= tail_data;
        prefix_written <= written;
        prefix_completed <= completed;
        after_boundary <= boundary | ~data;
        after_leading <= next_leading;
        after_opening <= (boundary & opening) | (~boundary & carries);
        after_in_packet <= (in_packet & data) | (start & ~data);
        after_data_in_packet <= data & in_packet;
        after_words <= next_words;
        after_written <= next_written;
        after_completed <= next_completed;
        after_opened <= next_opened;
        prefix_close_valid <= close_valid;
        prefix_close_client <= close_client;
    end

endmodule
