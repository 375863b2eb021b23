// Client summary
module client_summary #(
    parameter CLIENTS = 16
) (
    input  wire                 clk,
    input  wire [3:0]           prefix_valid,
    input  wire [19:0]          prefix_client,
    input  wire [7:0]           prefix_class,
    input  wire [11:0]          prefix_count,
    input  wire [255:0]         prefix_word,
    input  wire [3:0]           prefix_last,
    input  wire [3:0]           prefix_boundary,
    input  wire [7:0]           prefix_leading,
    input  wire [3:0]           prefix_opening,
    input  wire [3:0]           prefix_in_packet,
    input  wire [7:0]           prefix_words,
    input  wire [15:0]          prefix_written,
    input  wire [7:0]           prefix_completed,
    input  wire [3:0]           after_boundary,
    input  wire [11:0]          after_leading,
    input  wire [3:0]           after_opening,
    input  wire [3:0]           after_in_packet,
    input  wire [3:0]           after_data_in_packet,
    input  wire [7:0]           after_words,
    input  wire [15:0]          after_written,
    input  wire [15:0]          after_completed,
    input  wire [15:0]          after_opened,
    input  wire                 prefix_close_valid,
    input  wire [4:0]           prefix_close_client,
    input  wire [CLIENTS*8-1:0] rows_free,
    input  wire [CLIENTS*2-1:0] rows_opening,
    input  wire [CLIENTS*8-1:0] region_count,
    input  wire [CLIENTS-1:0]   region_flush,
    output reg  [3:0]           lane_valid,
    output reg  [CLIENTS*4-1:0] lane_select,
    output reg  [7:0]           lane_class,
    output reg  [11:0]          lane_count,
    output reg  [255:0]         lane_word,
    output reg  [3:0]           lane_full,
    output reg  [3:0]           lane_boundary,
    output reg  [7:0]           lane_leading,
    output reg  [3:0]           lane_opening,
    output reg  [3:0]           lane_in_packet,
    output reg  [3:0]           lane_dropping,
    output reg  [7:0]           lane_words,
    output reg  [7:0]           lane_written,
    output reg  [3:0]           lane_completed,
    output reg                  close_valid,
    output reg  [CLIENTS-1:0]   close_select,
    output reg  [CLIENTS-1:0]   summary_boundary,
    output reg  [CLIENTS*3-1:0] summary_leading,
    output reg  [CLIENTS-1:0]   summary_opening,
    output reg  [CLIENTS-1:0]   summary_in_packet,
    output reg  [CLIENTS-1:0]   summary_dropping,
    output reg  [CLIENTS*2-1:0] summary_words,
    output reg  [CLIENTS*2-1:0] summary_written,
    output reg  [CLIENTS*2-1:0] summary_completed,
    output reg  [CLIENTS*2-1:0] summary_opened,
    output reg  [CLIENTS-1:0]   summary_full
);

    reg [CLIENTS-1:0]   full;
    reg [CLIENTS*4-1:0] select;
    reg [CLIENTS-1:0]   owner;
    reg [3:0]           chosen_full;
    reg [3:0]           dropping;

    reg [CLIENTS-1:0]   next_boundary;
    reg [CLIENTS*3-1:0] next_leading;
    reg [CLIENTS-1:0]   next_opening;
    reg [CLIENTS-1:0]   next_in_packet;
    reg [CLIENTS-1:0]   next_dropping;
    reg [CLIENTS*2-1:0] next_words;
    reg [CLIENTS*2-1:0] next_written;
    reg [CLIENTS*2-1:0] next_completed;
    reg [CLIENTS*2-1:0] next_opened;
    reg [7:0]           chosen_written;
    reg [3:0]           chosen_completed;

    integer client;
    integer lane;

    // Decide region full
    // Opening a row needs four free rows as the loop left them at the end
    // of the previous cycle, which covers the two rows a client can open in
    // the cycle being decided and two in the cycle ahead of it. The loop
    // hands over its last openings apart from the free count. A flush frees
    // the whole region in this cycle.
    always @(*) begin
        for (client = 0; client < CLIENTS; client = client + 1) begin
            if (region_flush[client]) begin
                full[client] = region_count[8*client +: 8] < 8'd4;
            end else begin
                full[client] = rows_free[8*client +: 8] < 8'd4 + {6'd0, rows_opening[2*client +: 2]};
            end
        end
    end

    // Decode lane clients
    always @(*) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            for (client = 0; client < CLIENTS; client = client + 1) begin
                select[CLIENTS*lane + client] = prefix_valid[lane] & (prefix_client[5*lane +: 5] == client);
            end
            chosen_full[lane] = |(select[CLIENTS*lane +: CLIENTS] & full);
        end
        for (client = 0; client < CLIENTS; client = client + 1) begin
            owner[client] = prefix_close_valid & (prefix_close_client == client);
        end
    end

    // Pick the variant of each lane
    // A lane behind a start and a data block of its client in this cycle
    // sees dropping when the region is full, since that data block was
    // refused.
    always @(*) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            dropping[lane] = prefix_in_packet[lane] & chosen_full[lane] & (prefix_words[2*lane +: 2] != 2'd0);
            chosen_written[2*lane +: 2] = chosen_full[lane] ? prefix_written[8 + 2*lane +: 2] : prefix_written[2*lane +: 2];
            chosen_completed[lane] = chosen_full[lane] ? prefix_completed[4 + lane] : prefix_completed[lane];
        end
    end

    // Gather each client from its last lane
    // The close port never names a client that has a lane in the same
    // cycle, so it only adds a boundary that leaves the packet closed.
    always @(*) begin
        for (client = 0; client < CLIENTS; client = client + 1) begin
            next_boundary[client] = owner[client];
            next_leading[3*client +: 3] = 3'd0;
            next_opening[client] = 1'b0;
            next_in_packet[client] = 1'b0;
            next_dropping[client] = 1'b0;
            next_words[2*client +: 2] = 2'd0;
            next_written[2*client +: 2] = 2'd0;
            next_completed[2*client +: 2] = 2'd0;
            next_opened[2*client +: 2] = 2'd0;
            for (lane = 0; lane < 4; lane = lane + 1) begin
                if (prefix_last[lane] & select[CLIENTS*lane + client]) begin
                    next_boundary[client] = after_boundary[lane];
                    next_leading[3*client +: 3] = after_leading[3*lane +: 3];
                    next_opening[client] = after_opening[lane];
                    next_in_packet[client] = after_in_packet[lane];
                    next_dropping[client] = after_data_in_packet[lane] & full[client];
                    next_words[2*client +: 2] = after_words[2*lane +: 2];
                    if (full[client]) begin
                        next_written[2*client +: 2] = after_written[8 + 2*lane +: 2];
                        next_completed[2*client +: 2] = after_completed[8 + 2*lane +: 2];
                        next_opened[2*client +: 2] = after_opened[8 + 2*lane +: 2];
                    end else begin
                        next_written[2*client +: 2] = after_written[2*lane +: 2];
                        next_completed[2*client +: 2] = after_completed[2*lane +: 2];
                        next_opened[2*client +: 2] = after_opened[2*lane +: 2];
                    end
                end
            end
        end
    end

    always @(posedge clk) begin
        lane_valid <= prefix_valid;
        lane_select <= select;
        lane_class <= prefix_class;
        lane_count <= prefix_count;
        lane_word <= prefix_word;
        lane_full <= chosen_full;
        lane_boundary <= prefix_boundary;
        lane_leading <= prefix_leading;
        lane_opening <= prefix_opening;
        lane_in_packet <= prefix_in_packet;
        lane_dropping <= dropping;
        lane_words <= prefix_words;
        lane_written <= chosen_written;
        lane_completed <= chosen_completed;
        close_valid <= prefix_close_valid;
        close_select <= owner;
        summary_boundary <= next_boundary;
        summary_leading <= next_leading;
        summary_opening <= next_opening;
        summary_in_packet <= next_in_packet;
        summary_dropping <= next_dropping;
        summary_words <= next_words;
        summary_written <= next_written;
        summary_completed <= next_completed;
        summary_opened <= next_opened;
        summary_full <= full;
    end

endmodule
