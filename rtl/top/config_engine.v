// Configuration engine
module config_engine (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire         request_level,
    input  wire         request_write,
    input  wire [15:0]  request_address,
    input  wire [31:0]  request_data,
    output reg          engine_ack,
    output reg          engine_busy,
    output reg  [31:0]  engine_rdata,

    output reg  [3:0]   cfg_valid,
    output wire         cfg_write,
    output wire [11:0]  cfg_addr,
    output wire [31:0]  cfg_wdata,
    input  wire [3:0]   cfg_ready,
    input  wire [3:0]   cfg_rvalid,
    input  wire [127:0] cfg_rdata,

    input  wire [1:0]   key_valid,
    output reg          lookup_hold,
    output reg          table_write_strobe,
    output reg  [1:0]   table_write_memory,
    output reg          table_write_clear,
    output reg  [7:0]   table_write_row,
    output wire [127:0] table_write_data,

    input  wire [9:0]   sensor_reading,
    input  wire         sensor_alarm,
    input  wire         sensor_arrived
);

    localparam STATE_IDLE = 3'd0;
    localparam STATE_DECODE = 3'd1;
    localparam STATE_ISSUE = 3'd2;
    localparam STATE_READ = 3'd3;
    localparam STATE_TABLE = 3'd4;
    localparam STATE_DONE = 3'd5;

    reg  [2:0]   state;
    reg          command_write;
    reg  [15:0]  command_address;
    reg  [31:0]  command_data;
    reg  [9:0]   table_command;
    reg          write_pending;
    reg          clearing;
    reg  [7:0]   clear_row;
    reg  [3:0]   wait_count;
    reg  [31:0]  local_rdata;

    wire         request_seen;
    wire         accept;
    wire         command_clk;
    wire         partition_access;
    wire         table_data_access;
    wire         table_write_access;
    wire         table_clear_access;
    wire         sensor_access;
    wire         decode;
    wire         write_go;
    wire         clear_last;
    wire [3:0]   staging_load;
    wire [3:0]   staging_clk;
    wire [127:0] staging;
    wire [31:0]  partition_rdata;

    // Synchronize the request level
    synchronizer #(
        .WIDTH (1)
    ) u_request_sync (
        .clk      (clk),
        .data_in  (request_level),
        .data_out (request_seen)
    );

    // Copy the held request word
    assign accept = (state == STATE_IDLE) & request_seen & ~clearing;

    clock_gate u_command_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (command_clk)
    );

    always @(posedge command_clk) begin
        command_write <= request_write;
        command_address <= request_address;
        command_data <= request_data;
    end

    assign cfg_write = command_write;
    assign cfg_addr = command_address[11:0];
    assign cfg_wdata = command_data;

    // Decode the copied address
    assign decode = (state == STATE_DECODE);
    assign partition_access = (command_address[15:14] == 2'b00);
    assign table_data_access = (command_address[15:2] == 14'h1000);
    assign table_write_access = (command_address == 16'h4004);
    assign table_clear_access = (command_address == 16'h4005);
    assign sensor_access = (command_address == 16'h4008);

    // Staging row
    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_staging
            reg [31:0] word;

            assign staging_load[k] = decode & command_write & table_data_access & (command_address[1:0] == k);

            clock_gate u_staging_gate (
                .clk         (clk),
                .enable      (staging_load[k]),
                .test_enable (scan_en),
                .gated_clk   (staging_clk[k])
            );

            always @(posedge staging_clk[k]) begin
                word <= command_data;
            end

            assign staging[32*k +: 32] = word;
        end
    endgenerate

    // Select local read data
    always @(*) begin
        if (table_data_access) begin
            local_rdata = staging[32*command_address[1:0] +: 32];
        end else if (table_write_access) begin
            local_rdata = {22'd0, table_command};
        end else if (sensor_access & sensor_arrived) begin
            local_rdata = {1'b1, 14'd0, sensor_alarm, 6'd0, sensor_reading};
        end else begin
            local_rdata = 32'd0;
        end
    end

    assign partition_rdata = cfg_rdata[31:0] | cfg_rdata[63:32] | cfg_rdata[95:64] | cfg_rdata[127:96];

    always @(posedge clk) begin
        if (decode & ~command_write) begin
            engine_rdata <= local_rdata;
        end else if ((state == STATE_READ) & (|cfg_rvalid)) begin
            engine_rdata <= partition_rdata;
        end
        if (decode & command_write & table_write_access) begin
            table_command <= command_data[9:0];
        end
    end

    // Request sequence
    always @(posedge clk) begin
        if (reset) begin
            state <= STATE_IDLE;
            engine_ack <= 1'b0;
            engine_busy <= 1'b0;
            cfg_valid <= 4'd0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (accept) begin
                        state <= STATE_DECODE;
                        engine_busy <= 1'b1;
                    end
                end
                STATE_DECODE: begin
                    if (partition_access) begin
                        state <= STATE_ISSUE;
                        cfg_valid[command_address[13:12]] <= 1'b1;
                    end else if (command_write & (table_clear_access | (table_write_access & (command_data[9:8] != 2'd3)))) begin
                        state <= STATE_TABLE;
                    end else begin
                        state <= STATE_DONE;
                        engine_ack <= 1'b1;
                    end
                end
                STATE_ISSUE: begin
                    if (|(cfg_valid & cfg_ready)) begin
                        state <= command_write ? STATE_DONE : STATE_READ;
                        engine_ack <= command_write;
                        cfg_valid <= 4'd0;
                    end
                end
                STATE_READ: begin
                    if (|cfg_rvalid) begin
                        state <= STATE_DONE;
                        engine_ack <= 1'b1;
                    end
                end
                STATE_TABLE: begin
                    if (~write_pending & ~clearing) begin
                        state <= STATE_DONE;
                        engine_ack <= 1'b1;
                    end
                end
                default: begin
                    if (~request_seen) begin
                        state <= STATE_IDLE;
                        engine_ack <= 1'b0;
                        engine_busy <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Write the table only in a cycle without a lookup read
    assign write_go = (write_pending | clearing) & ~key_valid[0] & ~key_valid[1];
    assign clear_last = clearing & write_go & (clear_row == 8'hFF);

    always @(posedge clk) begin
        if (write_go) begin
            table_write_row <= clearing ? clear_row : table_command[7:0];
            table_write_memory <= table_command[9:8];
            table_write_clear <= clearing;
        end
    end

    assign table_write_data = staging & {128{~table_write_clear}};

    // Table write and clear state
    always @(posedge clk) begin
        if (reset) begin
            write_pending <= 1'b0;
            clearing <= 1'b1;
            clear_row <= 8'd0;
            wait_count <= 4'd0;
            lookup_hold <= 1'b1;
            table_write_strobe <= 1'b0;
        end else begin
            table_write_strobe <= write_go;
            if (decode & command_write & table_write_access) begin
                write_pending <= (command_data[9:8] != 2'd3);
            end else if (write_go) begin
                write_pending <= 1'b0;
            end
            if (decode & command_write & table_clear_access) begin
                clearing <= 1'b1;
            end else if (clear_last) begin
                clearing <= 1'b0;
            end
            if (clearing & write_go) begin
                clear_row <= clear_row + 8'd1;
            end
            if (~write_pending | write_go) begin
                wait_count <= 4'd0;
            end else if (wait_count != 4'd15) begin
                wait_count <= wait_count + 4'd1;
            end
            lookup_hold <= (clearing & ~clear_last) | (write_pending & ~write_go & (wait_count == 4'd15));
        end
    end

endmodule
