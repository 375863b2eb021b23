// Subinterface lookup
module subinterface_lookup (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         key_valid,
    input  wire [32:0]  key,
    output wire         lookup_room,

    input  wire         table_write_strobe,
    input  wire [1:0]   table_write_memory,
    input  wire         table_write_clear,
    input  wire [7:0]   table_write_row,
    input  wire [127:0] table_write_data,

    output reg          meta_valid,
    input  wire         meta_ready,
    output reg  [15:0]  meta_subif,
    output reg          meta_hit,
    output reg  [1:0]   meta_group,
    output reg  [4:0]   meta_client
);

    // Credits cover the meta register and every stored entry
    localparam STORED_ENTRIES = 7;
    localparam CREDITS = 4'd8;

    reg  [7:0]   bucket_row;
    reg  [7:0]   overflow_row;
    reg  [32:0]  hash_key;
    reg          hash_valid;
    reg  [32:0]  read_key;
    reg          read_valid;
    reg  [299:0] entry;
    reg  [32:0]  data_key;
    reg          data_valid;
    reg  [5:0]   match;
    reg  [95:0]  compare_subif;
    reg  [6:0]   compare_owner;
    reg          compare_valid;
    reg  [15:0]  select_subif;
    reg          select_hit;
    reg  [6:0]   select_owner;
    reg          select_valid;
    reg  [23:0]  stored_word [0:STORED_ENTRIES-1];
    reg  [2:0]   write_pointer;
    reg  [2:0]   read_pointer;
    reg  [2:0]   stored_count;
    reg  [3:0]   credit_count;
    reg          meta_popped;

    wire [7:0]   bucket_hash;
    wire [7:0]   overflow_hash;
    wire         low_write;
    wire         high_write;
    wire         overflow_write;
    wire [127:0] low_data;
    wire [127:0] high_data;
    wire [127:0] overflow_data;
    wire [5:0]   entry_match;
    wire         entry_clk;
    wire [23:0]  select_word;
    wire [23:0]  head_word;
    wire         stored_any;
    wire         meta_free;
    wire         store;
    wire         unload;

    // Hash bits as parities over mask columns of CRC-8 (0x07 bucket, 0x1D overflow, zero start, key MSB first)
    localparam [263:0] BUCKET_MASKS = {33'h06856A8E0, 33'h1342B5470, 33'h19A15AA38, 33'h0CD0AD51C,
                                       33'h066856A8E, 33'h03342B547, 33'h171F7F243, 33'h0D0AD51C1};
    localparam [263:0] OVERFLOW_MASKS = {33'h04981D238, 33'h124C0E91C, 33'h19260748E, 33'h0C9303A47,
                                         33'h12D19CF1B, 33'h0DF0D35B5, 33'h1260748E2, 33'h09303A471};

    genvar j;
    generate
        for (j = 0; j < 8; j = j + 1) begin : g_hash
            assign bucket_hash[j] = ^(key & BUCKET_MASKS[33*j +: 33]);
            assign overflow_hash[j] = ^(key & OVERFLOW_MASKS[33*j +: 33]);
        end
    endgenerate

    // Hash stage
    always @(posedge clk) begin
        bucket_row <= bucket_hash;
        overflow_row <= overflow_hash;
        hash_key <= key;
        read_key <= hash_key;
        data_key <= read_key;
    end

    // Table memories
    assign low_write = table_write_strobe & (table_write_clear | (table_write_memory == 2'd0));
    assign high_write = table_write_strobe & (table_write_clear | (table_write_memory == 2'd1));
    assign overflow_write = table_write_strobe & (table_write_clear | (table_write_memory == 2'd2));

    table_memory u_bucket_low (
        .clk        (clk),
        .enable     (hash_valid | low_write),
        .write      (low_write),
        .row        (low_write ? table_write_row : bucket_row),
        .write_data (table_write_data),
        .read_data  (low_data)
    );

    table_memory u_bucket_high (
        .clk        (clk),
        .enable     (hash_valid | high_write),
        .write      (high_write),
        .row        (high_write ? table_write_row : bucket_row),
        .write_data (table_write_data),
        .read_data  (high_data)
    );

    table_memory u_overflow (
        .clk        (clk),
        .enable     (hash_valid | overflow_write),
        .write      (overflow_write),
        .row        (overflow_write ? table_write_row : overflow_row),
        .write_data (table_write_data),
        .read_data  (overflow_data)
    );

    // Data register keeps valid, key fields and subif of each entry
    clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (read_valid),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
    );

    always @(posedge entry_clk) begin
        entry[49:0] <= {low_data[63], low_data[48:0]};
        entry[99:50] <= {low_data[127], low_data[112:64]};
        entry[149:100] <= {high_data[63], high_data[48:0]};
        entry[199:150] <= {high_data[127], high_data[112:64]};
        entry[249:200] <= {overflow_data[63], overflow_data[48:0]};
        entry[299:250] <= {overflow_data[127], overflow_data[112:64]};
    end

    // Compare six entries
    genvar k;
    generate
        for (k = 0; k < 6; k = k + 1) begin : g_compare
            assign entry_match[k] = entry[50*k+49] & (entry[50*k+48:50*k+16] == data_key);
        end
    endgenerate

    always @(posedge clk) begin
        match <= entry_match;
        compare_subif <= {entry[265:250], entry[215:200], entry[165:150], entry[115:100], entry[65:50],
                          entry[15:0]};
        compare_owner <= data_key[30:24];
    end

    // Select first match
    always @(posedge clk) begin
        select_hit <= |match;
        select_owner <= compare_owner;
        if (match[0]) begin
            select_subif <= compare_subif[15:0];
        end else if (match[1]) begin
            select_subif <= compare_subif[31:16];
        end else if (match[2]) begin
            select_subif <= compare_subif[47:32];
        end else if (match[3]) begin
            select_subif <= compare_subif[63:48];
        end else if (match[4]) begin
            select_subif <= compare_subif[79:64];
        end else if (match[5]) begin
            select_subif <= compare_subif[95:80];
        end else begin
            select_subif <= 16'h0000;
        end
    end

    // Metadata queue
    assign select_word = {select_owner, select_hit, select_subif};
    assign head_word = stored_word[read_pointer];
    assign stored_any = (stored_count != 3'd0);
    assign meta_free = ~meta_valid | meta_ready;
    assign unload = meta_free & stored_any;
    assign store = select_valid & (stored_any | ~meta_free);

    always @(posedge clk) begin
        if (store) begin
            stored_word[write_pointer] <= select_word;
        end
        if (meta_free & (stored_any | select_valid)) begin
            {meta_group, meta_client, meta_hit, meta_subif} <= stored_any ? head_word : select_word;
        end
    end

    // Pipeline valids, pointers and credits
    assign lookup_room = ((credit_count + {3'd0, meta_popped}) > {3'd0, key_valid});

    always @(posedge clk) begin
        if (reset) begin
            hash_valid <= 1'b0;
            read_valid <= 1'b0;
            data_valid <= 1'b0;
            compare_valid <= 1'b0;
            select_valid <= 1'b0;
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            stored_count <= 3'd0;
            meta_valid <= 1'b0;
            credit_count <= CREDITS;
            meta_popped <= 1'b0;
        end else begin
            hash_valid <= key_valid;
            read_valid <= hash_valid;
            data_valid <= read_valid;
            compare_valid <= data_valid;
            select_valid <= compare_valid;
            if (store) begin
                write_pointer <= (write_pointer == STORED_ENTRIES - 1) ? 3'd0 : write_pointer + 3'd1;
            end
            if (unload) begin
                read_pointer <= (read_pointer == STORED_ENTRIES - 1) ? 3'd0 : read_pointer + 3'd1;
            end
            stored_count <= stored_count + {2'd0, store} - {2'd0, unload};
            if (meta_free) begin
                meta_valid <= stored_any | select_valid;
            end
            credit_count <= credit_count + {3'd0, meta_popped} - {3'd0, key_valid};
            meta_popped <= meta_valid & meta_ready;
        end
    end

endmodule
