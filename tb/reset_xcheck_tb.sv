// Reset unknown-value check
`timescale 1ns/1fs

module reset_xcheck_tb;

    localparam real CLK_HALF = 0.4444;
    localparam real REG_CLK_HALF = 2.5;
    localparam real SENSOR_CLK_HALF = 5.0;
    localparam real RESET_NS = 100.0;
    localparam integer SETTLE_CYCLES = 400;
    localparam integer ACK_TIMEOUT = 200;
    localparam integer DRAIN_CYCLES = 300;
    localparam integer REPORT_LIMIT = 20;
    localparam real WATCHDOG_NS = 20000.0;

    reg           clk = 1'b0;
    reg           reg_clk = 1'b0;
    reg           sensor_clk = 1'b0;
    reg           rst_n = 1'b0;
    reg           reg_rst_n = 1'b0;
    reg           sensor_rst_n = 1'b0;

    reg  [75:0]   scan_in = 76'd0;
    wire [75:0]   scan_out;

    reg  [1055:0] pcs_block = 1056'd0;
    reg  [15:0]   pcs_valid = 16'd0;
    reg  [95:0]   pcs_slot = 96'd0;

    wire          stream0_valid;
    reg           stream0_ready = 1'b1;
    wire [511:0]  stream0_data;
    wire          stream0_start;
    wire          stream0_end;
    wire [5:0]    stream0_bytes;
    wire [1:0]    stream0_group;
    wire [4:0]    stream0_client;
    wire          stream0_error;

    wire          stream1_valid;
    reg           stream1_ready = 1'b1;
    wire [511:0]  stream1_data;
    wire          stream1_start;
    wire          stream1_end;
    wire [5:0]    stream1_bytes;
    wire [1:0]    stream1_group;
    wire [4:0]    stream1_client;
    wire          stream1_error;

    wire          meta0_valid;
    reg           meta0_ready = 1'b1;
    wire [15:0]   meta0_subif;
    wire          meta0_hit;
    wire [1:0]    meta0_group;
    wire [4:0]    meta0_client;

    wire          meta1_valid;
    reg           meta1_ready = 1'b1;
    wire [15:0]   meta1_subif;
    wire          meta1_hit;
    wire [1:0]    meta1_group;
    wire [4:0]    meta1_client;

    reg           reg_req = 1'b0;
    reg           reg_write = 1'b0;
    reg  [15:0]   reg_addr = 16'd0;
    reg  [31:0]   reg_wdata = 32'd0;
    wire          reg_ack;
    wire [31:0]   reg_rdata;

    wire          sensor_alarm;

    reg           checking = 1'b0;
    integer       cycle = 0;
    integer       checked_cycles = 0;
    integer       unknown_count = 0;
    integer       error_count = 0;
    integer       stream0_beats = 0;
    integer       stream1_beats = 0;
    integer       meta0_words = 0;
    integer       meta1_words = 0;
    reg  [31:0]   read_value;

    // Clocks, asynchronous to each other
    // The slower clocks start at odd offsets so that no edge of one lines up with an edge of another.
    always #(CLK_HALF) clk = ~clk;

    initial begin
        #0.137;
        forever #(REG_CLK_HALF) reg_clk = ~reg_clk;
    end

    initial begin
        #0.291;
        forever #(SENSOR_CLK_HALF) sensor_clk = ~sensor_clk;
    end

    sungari_fxm u_dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .pcs_block      (pcs_block),
        .pcs_valid      (pcs_valid),
        .pcs_slot       (pcs_slot),
        .stream0_valid  (stream0_valid),
        .stream0_ready  (stream0_ready),
        .stream0_data   (stream0_data),
        .stream0_start  (stream0_start),
        .stream0_end    (stream0_end),
        .stream0_bytes  (stream0_bytes),
        .stream0_group  (stream0_group),
        .stream0_client (stream0_client),
        .stream0_error  (stream0_error),
        .stream1_valid  (stream1_valid),
        .stream1_ready  (stream1_ready),
        .stream1_data   (stream1_data),
        .stream1_start  (stream1_start),
        .stream1_end    (stream1_end),
        .stream1_bytes  (stream1_bytes),
        .stream1_group  (stream1_group),
        .stream1_client (stream1_client),
        .stream1_error  (stream1_error),
        .meta0_valid    (meta0_valid),
        .meta0_ready    (meta0_ready),
        .meta0_subif    (meta0_subif),
        .meta0_hit      (meta0_hit),
        .meta0_group    (meta0_group),
        .meta0_client   (meta0_client),
        .meta1_valid    (meta1_valid),
        .meta1_ready    (meta1_ready),
        .meta1_subif    (meta1_subif),
        .meta1_hit      (meta1_hit),
        .meta1_group    (meta1_group),
        .meta1_client   (meta1_client),
        .reg_clk        (reg_clk),
        .reg_rst_n      (reg_rst_n),
        .reg_req        (reg_req),
        .reg_write      (reg_write),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .sensor_clk     (sensor_clk),
        .sensor_rst_n   (sensor_rst_n),
        .sensor_alarm   (sensor_alarm)
    );

    // Report one unknown output
    task report_unknown(input [8*24-1:0] name);
        begin
            unknown_count = unknown_count + 1;
            if (unknown_count <= REPORT_LIMIT) begin
                $display("xcheck: ERROR %0s is unknown after clk edge %0d (%0.3f ns)", name, cycle, $realtime);
            end
        end
    endtask

    // Check outputs half a cycle after every clk edge
    // Handshake levels must be known at every edge once the reset ports are released. The flags and
    // fields of a stream or metadata word are only defined while its valid is high, because the
    // datapath registers behind them carry no reset, so they are checked only then.
    always @(negedge clk) begin
        if (checking) begin
            checked_cycles = checked_cycles + 1;

            if ($isunknown(stream0_valid)) report_unknown("stream0_valid");
            if ($isunknown(stream1_valid)) report_unknown("stream1_valid");
            if ($isunknown(meta0_valid)) report_unknown("meta0_valid");
            if ($isunknown(meta1_valid)) report_unknown("meta1_valid");
            if ($isunknown(reg_ack)) report_unknown("reg_ack");
            if ($isunknown(sensor_alarm)) report_unknown("sensor_alarm");

            if (stream0_valid === 1'b1) begin
                if ($isunknown(stream0_start)) report_unknown("stream0_start");
                if ($isunknown(stream0_end)) report_unknown("stream0_end");
                if ($isunknown(stream0_error)) report_unknown("stream0_error");
                if ($isunknown({stream0_bytes, stream0_group, stream0_client})) report_unknown("stream0 fields");
                if ($isunknown(stream0_data)) report_unknown("stream0_data");
            end

            if (stream1_valid === 1'b1) begin
                if ($isunknown(stream1_start)) report_unknown("stream1_start");
                if ($isunknown(stream1_end)) report_unknown("stream1_end");
                if ($isunknown(stream1_error)) report_unknown("stream1_error");
                if ($isunknown({stream1_bytes, stream1_group, stream1_client})) report_unknown("stream1 fields");
                if ($isunknown(stream1_data)) report_unknown("stream1_data");
            end

            if (meta0_valid === 1'b1) begin
                if ($isunknown(meta0_hit)) report_unknown("meta0_hit");
                if ($isunknown({meta0_subif, meta0_group, meta0_client})) report_unknown("meta0 fields");
            end

            if (meta1_valid === 1'b1) begin
                if ($isunknown(meta1_hit)) report_unknown("meta1_hit");
                if ($isunknown({meta1_subif, meta1_group, meta1_client})) report_unknown("meta1 fields");
            end
        end
    end

    // Count cycles and transfers
    always @(posedge clk) begin
        cycle = cycle + 1;
        if (checking & (stream0_valid === 1'b1) & (stream0_ready === 1'b1)) begin
            stream0_beats = stream0_beats + 1;
            $display("xcheck: stream0 beat start %b end %b error %b bytes %0d group %0d client %0d at edge %0d",
                     stream0_start, stream0_end, stream0_error, stream0_bytes, stream0_group, stream0_client, cycle);
        end
        if (checking & (stream1_valid === 1'b1) & (stream1_ready === 1'b1)) begin
            stream1_beats = stream1_beats + 1;
            $display("xcheck: stream1 beat start %b end %b error %b bytes %0d group %0d client %0d at edge %0d",
                     stream1_start, stream1_end, stream1_error, stream1_bytes, stream1_group, stream1_client, cycle);
        end
        if (checking & (meta0_valid === 1'b1) & (meta0_ready === 1'b1)) begin
            meta0_words = meta0_words + 1;
            $display("xcheck: meta0 hit %b subif %0h group %0d client %0d at edge %0d",
                     meta0_hit, meta0_subif, meta0_group, meta0_client, cycle);
        end
        if (checking & (meta1_valid === 1'b1) & (meta1_ready === 1'b1)) begin
            meta1_words = meta1_words + 1;
            $display("xcheck: meta1 hit %b subif %0h group %0d client %0d at edge %0d",
                     meta1_hit, meta1_subif, meta1_group, meta1_client, cycle);
        end
    end

    // One four-phase register access
    task register_access(input write, input [15:0] address, input [31:0] data);
        integer waited;
        begin
            @(negedge reg_clk);
            reg_write = write;
            reg_addr = address;
            reg_wdata = data;
            reg_req = 1'b1;

            waited = 0;
            while ((reg_ack !== 1'b1) && (waited < ACK_TIMEOUT)) begin
                @(negedge reg_clk);
                waited = waited + 1;
            end
            if (reg_ack !== 1'b1) begin
                $display("xcheck: ERROR no acknowledge for %0s of 0x%04h within %0d reg_clk cycles",
                         write ? "write" : "read", address, ACK_TIMEOUT);
                error_count = error_count + 1;
            end
            read_value = reg_rdata;
            reg_req = 1'b0;

            waited = 0;
            while ((reg_ack !== 1'b0) && (waited < ACK_TIMEOUT)) begin
                @(negedge reg_clk);
                waited = waited + 1;
            end
            if (reg_ack !== 1'b0) begin
                $display("xcheck: ERROR acknowledge of 0x%04h never dropped", address);
                error_count = error_count + 1;
            end
            $display("xcheck: register %0s 0x%04h data 0x%08h done at %0.1f ns",
                     write ? "write" : "read", address, write ? data : read_value, $realtime);
        end
    endtask

    // Put one block on lane 0 of partitions 0 and 1, slot 0
    task send_block(input [1:0] sync, input [63:0] payload);
        begin
            @(negedge clk);
            pcs_block[65:0] = {payload, sync};
            pcs_block[66*4 +: 66] = {payload, sync};
            pcs_valid[0] = 1'b1;
            pcs_valid[4] = 1'b1;
        end
    endtask

    // Fail on a hang
    initial begin
        #(WATCHDOG_NS);
        $display("xcheck: ERROR watchdog expired at %0.1f ns", $realtime);
        $display("XCHECK FAIL");
        $fatal(1, "xcheck: simulation did not finish");
    end

    integer word;

    initial begin
        $display("xcheck: all resets asserted, clk %0.4f ns, reg_clk %0.1f ns, sensor_clk %0.1f ns",
                 2.0 * CLK_HALF, 2.0 * REG_CLK_HALF, 2.0 * SENSOR_CLK_HALF);

        // Hold the resets well past the minimum of every domain
        #(RESET_NS);
        @(negedge clk);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        sensor_rst_n = 1'b1;
        checking = 1'b1;
        $display("xcheck: resets released at %0.1f ns after %0d clk edges, checking outputs from here", $realtime, cycle);

        // Idle through the table clear
        repeat (SETTLE_CYCLES) @(posedge clk);
        $display("xcheck: %0d idle clk cycles done at %0.1f ns", SETTLE_CYCLES, $realtime);

        // Enable slot 0 for client 0 and read it back
        register_access(1'b1, 16'h0000, 32'h0000_0100);
        register_access(1'b0, 16'h0000, 32'h0000_0000);
        if (read_value !== 32'h0000_0100) begin
            $display("xcheck: ERROR CAL_A[0] of partition 0 reads 0x%08h, expected 0x00000100", read_value);
            error_count = error_count + 1;
        end
        register_access(1'b1, 16'h1000, 32'h0000_0100);

        // Give client 0 eight rows from row 0
        register_access(1'b1, 16'h0100, 32'h0000_0800);
        register_access(1'b1, 16'h1100, 32'h0000_0800);

        // Send one 75-byte packet on partitions 0 and 1
        $display("xcheck: sending one packet on partitions 0 and 1 at %0.1f ns", $realtime);
        send_block(2'b10, 64'hD555_5555_5555_5578);
        for (word = 0; word < 9; word = word + 1) begin
            send_block(2'b01, {8{word[4:0], 3'b000}} | 64'h0706_0504_0302_0100);
        end
        send_block(2'b10, 64'h0000_0000_0302_01B4);
        send_block(2'b10, 64'h0000_0000_0000_001E);
        @(negedge clk);
        pcs_valid = 16'd0;
        pcs_block = 1056'd0;

        // Let the beats and metadata drain
        repeat (DRAIN_CYCLES) @(posedge clk);
        @(negedge clk);
        checking = 1'b0;

        // Require the traffic so that the qualified checks saw something
        if ((stream0_beats != 2) || (stream1_beats != 2) || (meta0_words != 1) || (meta1_words != 1)) begin
            $display("xcheck: ERROR expected 2 beats and 1 metadata word per stream, saw %0d/%0d beats and %0d/%0d words",
                     stream0_beats, stream1_beats, meta0_words, meta1_words);
            error_count = error_count + 1;
        end

        $display("xcheck: checked %0d clk cycles after reset, %0d unknown outputs, %0d other errors",
                 checked_cycles, unknown_count, error_count);
        if ((unknown_count == 0) && (error_count == 0) && (checked_cycles > 0)) begin
            $display("XCHECK PASS");
            $finish;
        end else begin
            $display("XCHECK FAIL");
            $fatal(1, "xcheck: %0d unknown outputs, %0d other errors", unknown_count, error_count);
        end
    end

endmodule
