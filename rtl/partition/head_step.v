// Leading blocks of one client
module head_step (
    input  wire       in_packet,
    input  wire       dropping,
    input  wire [8:0] words,
    input  wire       full,
    input  wire [2:0] leading,
    input  wire       boundary,
    input  wire       opening,
    output wire       head_dropping,
    output reg  [8:0] head_words,
    output wire [1:0] completed,
    output wire [2:0] written,
    output wire [1:0] opened
);

    wire       active;
    wire       lead_active;
    wire       empty;
    wire       overflow;
    wire       lead_open;
    wire       lead_drop;
    wire [2:0] lead_written;

    wire       bound_active;
    wire       bound_empty;
    wire       bound_pending;
    wire       bound_open;
    wire       bound_complete;
    wire       bound_second;
    wire       bound_written;
    wire       room_open_lead;
    wire       room_open_bound;

    reg  [2:0] room;

    integer held;
    integer added;

    // Word counts are one-hot (bit w set for w words in the open row) so
    // that the loop decodes them without an adder.
    assign active = in_packet & ~dropping;
    assign lead_active = active & (leading != 3'd0);
    assign empty = words[0];
    assign overflow = (words[8] & (leading >= 3'd1)) | (words[7] & (leading >= 3'd2)) | (words[6] & (leading >= 3'd3)) | (words[5] & (leading >= 3'd4));

    // Apply the leading data blocks
    // A row opens when the first word arrives and when a word finds the row
    // full. Both need a free region, and a refused opening drops the rest of
    // the packet after the pending row is closed.
    assign lead_open = lead_active & (empty | overflow);
    assign lead_drop = lead_open & full;

    // Count words after the leading blocks
    always @(*) begin
        head_words = 9'd0;
        room = 3'd0;
        for (held = 0; held < 9; held = held + 1) begin
            room = room | ({3{words[held]}} & (3'd0 - held));
            for (added = 0; added < 5; added = added + 1) begin
                if (held == 0 || held + added <= 8) begin
                    head_words[held + added] = head_words[held + added] | (words[held] & (leading == added));
                end else begin
                    head_words[held + added - 8] = head_words[held + added - 8] | (words[held] & (leading == added));
                end
            end
        end
    end

    // A refused word fills the row first, so it writes the room that was left
    assign lead_written = ~lead_active ? 3'd0 : lead_drop ? room : leading;

    // Words only matter while the packet is live
    assign head_dropping = dropping | lead_drop;

    // Apply the first non-data block
    assign bound_active = boundary & in_packet & ~head_dropping;
    assign bound_empty = head_words[0];
    assign bound_pending = head_words[8];
    assign bound_open = bound_active & opening & (bound_empty | bound_pending);
    assign bound_complete = bound_active & (~bound_empty | (opening & ~full));
    assign bound_second = bound_open & bound_pending & ~full;
    assign bound_written = bound_active & opening & ~(full & (bound_empty | bound_pending));

    // Count rows and words
    assign completed = {1'b0, lead_active & overflow} + {1'b0, bound_complete} + {1'b0, bound_second};
    assign written = lead_written + {2'd0, bound_written};
    // Openings only happen with room, where the head cannot have started a
    // drop, so they are decoded straight from the state to settle early.
    assign room_open_lead = ~full & lead_active & (empty | overflow);
    assign room_open_bound = ~full & boundary & active & opening & (bound_empty | bound_pending);
    assign opened = {room_open_lead & room_open_bound, room_open_lead ^ room_open_bound};

endmodule
