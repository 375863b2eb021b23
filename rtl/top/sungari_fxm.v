// Sungari-FXM top level
module sungari_fxm (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,
    input  wire          test_mode,
    input  wire [75:0]   scan_in,
    output wire [75:0]   scan_out,

    input  wire [1055:0] pcs_block,
    input  wire [15:0]   pcs_valid,
    input  wire [95:0]   pcs_slot,

    output wire          stream0_valid,
    input  wire          stream0_ready,
    output wire [511:0]  stream0_data,
    output wire          stream0_start,
    output wire          stream0_end,
    output wire [5:0]    stream0_bytes,
    output wire [1:0]    stream0_group,
    output wire [4:0]    stream0_client,
    output wire          stream0_error,

    output wire          stream1_valid,
    input  wire          stream1_ready,
    output wire [511:0]  stream1_data,
    output wire          stream1_start,
    output wire          stream1_end,
    output wire [5:0]    stream1_bytes,
    output wire [1:0]    stream1_group,
    output wire [4:0]    stream1_client,
    output wire          stream1_error,

    output wire          meta0_valid,
    input  wire          meta0_ready,
    output wire [15:0]   meta0_subif,
    output wire          meta0_hit,
    output wire [1:0]    meta0_group,
    output wire [4:0]    meta0_client,

    output wire          meta1_valid,
    input  wire          meta1_ready,
    output wire [15:0]   meta1_subif,
    output wire          meta1_hit,
    output wire [1:0]    meta1_group,
    output wire [4:0]    meta1_client,

    input  wire          reg_clk,
    input  wire          reg_rst_n,
    input  wire          reg_req,
    input  wire          reg_write,
    input  wire [15:0]   reg_addr,
    input  wire [31:0]   reg_wdata,
    output wire          reg_ack,
    output wire [31:0]   reg_rdata,

    input  wire          sensor_clk,
    input  wire          sensor_rst_n,
    output wire          sensor_alarm
);

    wire          core_reset;
    wire          reg_reset;
    wire          sensor_reset;
    reg  [3:0]    partition_rst_n;

    wire          partition0_beat_valid;
    wire          partition0_beat_ready;
    wire [511:0]  partition0_beat_data;
    wire          partition0_beat_start;
    wire          partition0_beat_end;
    wire          partition0_beat_error;
    wire [5:0]    partition0_beat_bytes;
    wire [4:0]    partition0_beat_client;
    wire [11:0]   partition0_beat_outer_vid;
    wire [11:0]   partition0_beat_inner_vid;
    wire [1:0]    partition0_beat_tags;

    wire          partition1_beat_valid;
    wire          partition1_beat_ready;
    wire [511:0]  partition1_beat_data;
    wire          partition1_beat_start;
    wire          partition1_beat_end;
    wire          partition1_beat_error;
    wire [5:0]    partition1_beat_bytes;
    wire [4:0]    partition1_beat_client;
    wire [11:0]   partition1_beat_outer_vid;
    wire [11:0]   partition1_beat_inner_vid;
    wire [1:0]    partition1_beat_tags;

    wire          partition2_beat_valid;
    wire          partition2_beat_ready;
    wire [511:0]  partition2_beat_data;
    wire          partition2_beat_start;
    wire          partition2_beat_end;
    wire          partition2_beat_error;
    wire [5:0]    partition2_beat_bytes;
    wire [4:0]    partition2_beat_client;
    wire [11:0]   partition2_beat_outer_vid;
    wire [11:0]   partition2_beat_inner_vid;
    wire [1:0]    partition2_beat_tags;

    wire          partition3_beat_valid;
    wire          partition3_beat_ready;
    wire [511:0]  partition3_beat_data;
    wire          partition3_beat_start;
    wire          partition3_beat_end;
    wire          partition3_beat_error;
    wire [5:0]    partition3_beat_bytes;
    wire [4:0]    partition3_beat_client;
    wire [11:0]   partition3_beat_outer_vid;
    wire [11:0]   partition3_beat_inner_vid;
    wire [1:0]    partition3_beat_tags;

    wire [3:0]    cfg_valid;
    wire          cfg_write;
    wire [11:0]   cfg_addr;
    wire [31:0]   cfg_wdata;
    wire [3:0]    cfg_ready;
    wire [3:0]    cfg_rvalid;
    wire [127:0]  cfg_rdata;

    wire [1:0]    key_valid;
    wire [32:0]   stream0_key;
    wire [32:0]   stream1_key;
    wire [1:0]    lookup_room;
    wire          lookup_hold;
    wire          table_write_strobe;
    wire [1:0]    table_write_memory;
    wire          table_write_clear;
    wire [7:0]    table_write_row;
    wire [127:0]  table_write_data;

    wire          request_level;
    wire          request_write;
    wire [15:0]   request_address;
    wire [31:0]   request_data;
    wire          engine_ack;
    wire          engine_busy;
    wire [31:0]   engine_rdata;

    wire          sensor_enable;
    wire [9:0]    sensor_reading;
    wire          sensor_alarm_raw;
    wire [10:0]   sensor_held_word;
    wire          sensor_held_toggle;
    wire [9:0]    sensor_value;
    wire          sensor_value_alarm;
    wire          sensor_arrived;

    // Reset synchronizers
    reset_synchronizer u_core_reset (
        .clk        (clk),
        .reset_n_in (rst_n),
        .test_mode  (test_mode),
        .reset      (core_reset)
    );

    reset_synchronizer u_reg_reset (
        .clk        (reg_clk),
        .reset_n_in (reg_rst_n),
        .test_mode  (test_mode),
        .reset      (reg_reset)
    );

    reset_synchronizer u_sensor_reset (
        .clk        (sensor_clk),
        .reset_n_in (sensor_rst_n),
        .test_mode  (test_mode),
        .reset      (sensor_reset)
    );

    // Register one reset per partition
    always @(posedge clk) begin
        partition_rst_n <= {4{~core_reset}};
    end

    // Partitions
    fxm_partition u_partition0 (
        .clk             (clk),
        .rst_n           (partition_rst_n[0]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[15:0]),
        .scan_out        (scan_out[15:0]),
        .pcs_block       (pcs_block[263:0]),
        .pcs_valid       (pcs_valid[3:0]),
        .pcs_slot        (pcs_slot[23:0]),
        .beat_valid      (partition0_beat_valid),
        .beat_ready      (partition0_beat_ready),
        .beat_data       (partition0_beat_data),
        .beat_start      (partition0_beat_start),
        .beat_end        (partition0_beat_end),
        .beat_error      (partition0_beat_error),
        .beat_bytes      (partition0_beat_bytes),
        .beat_client     (partition0_beat_client),
        .beat_outer_vid  (partition0_beat_outer_vid),
        .beat_inner_vid  (partition0_beat_inner_vid),
        .beat_tags       (partition0_beat_tags),
        .cfg_valid       (cfg_valid[0]),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_ready       (cfg_ready[0]),
        .cfg_rvalid      (cfg_rvalid[0]),
        .cfg_rdata       (cfg_rdata[31:0])
    );

    fxm_partition u_partition1 (
        .clk             (clk),
        .rst_n           (partition_rst_n[1]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[31:16]),
        .scan_out        (scan_out[31:16]),
        .pcs_block       (pcs_block[527:264]),
        .pcs_valid       (pcs_valid[7:4]),
        .pcs_slot        (pcs_slot[47:24]),
        .beat_valid      (partition1_beat_valid),
        .beat_ready      (partition1_beat_ready),
        .beat_data       (partition1_beat_data),
        .beat_start      (partition1_beat_start),
        .beat_end        (partition1_beat_end),
        .beat_error      (partition1_beat_error),
        .beat_bytes      (partition1_beat_bytes),
        .beat_client     (partition1_beat_client),
        .beat_outer_vid  (partition1_beat_outer_vid),
        .beat_inner_vid  (partition1_beat_inner_vid),
        .beat_tags       (partition1_beat_tags),
        .cfg_valid       (cfg_valid[1]),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_ready       (cfg_ready[1]),
        .cfg_rvalid      (cfg_rvalid[1]),
        .cfg_rdata       (cfg_rdata[63:32])
    );

    fxm_partition u_partition2 (
        .clk             (clk),
        .rst_n           (partition_rst_n[2]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[47:32]),
        .scan_out        (scan_out[47:32]),
        .pcs_block       (pcs_block[791:528]),
        .pcs_valid       (pcs_valid[11:8]),
        .pcs_slot        (pcs_slot[71:48]),
        .beat_valid      (partition2_beat_valid),
        .beat_ready      (partition2_beat_ready),
        .beat_data       (partition2_beat_data),
        .beat_start      (partition2_beat_start),
        .beat_end        (partition2_beat_end),
        .beat_error      (partition2_beat_error),
        .beat_bytes      (partition2_beat_bytes),
        .beat_client     (partition2_beat_client),
        .beat_outer_vid  (partition2_beat_outer_vid),
        .beat_inner_vid  (partition2_beat_inner_vid),
        .beat_tags       (partition2_beat_tags),
        .cfg_valid       (cfg_valid[2]),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_ready       (cfg_ready[2]),
        .cfg_rvalid      (cfg_rvalid[2]),
        .cfg_rdata       (cfg_rdata[95:64])
    );

    fxm_partition u_partition3 (
        .clk             (clk),
        .rst_n           (partition_rst_n[3]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[63:48]),
        .scan_out        (scan_out[63:48]),
        .pcs_block       (pcs_block[1055:792]),
        .pcs_valid       (pcs_valid[15:12]),
        .pcs_slot        (pcs_slot[95:72]),
        .beat_valid      (partition3_beat_valid),
        .beat_ready      (partition3_beat_ready),
        .beat_data       (partition3_beat_data),
        .beat_start      (partition3_beat_start),
        .beat_end        (partition3_beat_end),
        .beat_error      (partition3_beat_error),
        .beat_bytes      (partition3_beat_bytes),
        .beat_client     (partition3_beat_client),
        .beat_outer_vid  (partition3_beat_outer_vid),
        .beat_inner_vid  (partition3_beat_inner_vid),
        .beat_tags       (partition3_beat_tags),
        .cfg_valid       (cfg_valid[3]),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_ready       (cfg_ready[3]),
        .cfg_rvalid      (cfg_rvalid[3]),
        .cfg_rdata       (cfg_rdata[127:96])
    );

    // Top chains are stitched after synthesis
    assign scan_out[75:64] = 12'd0;

    // Stream 0
    stream_merge #(
        .GROUP_LOW (0)
    ) u_merge0 (
        .clk             (clk),
        .reset           (core_reset),
        .scan_en         (scan_en),
        .north_valid     (partition0_beat_valid),
        .north_ready     (partition0_beat_ready),
        .north_data      (partition0_beat_data),
        .north_start     (partition0_beat_start),
        .north_end       (partition0_beat_end),
        .north_error     (partition0_beat_error),
        .north_bytes     (partition0_beat_bytes),
        .north_client    (partition0_beat_client),
        .north_outer_vid (partition0_beat_outer_vid),
        .north_inner_vid (partition0_beat_inner_vid),
        .north_tags      (partition0_beat_tags),
        .south_valid     (partition2_beat_valid),
        .south_ready     (partition2_beat_ready),
        .south_data      (partition2_beat_data),
        .south_start     (partition2_beat_start),
        .south_end       (partition2_beat_end),
        .south_error     (partition2_beat_error),
        .south_bytes     (partition2_beat_bytes),
        .south_client    (partition2_beat_client),
        .south_outer_vid (partition2_beat_outer_vid),
        .south_inner_vid (partition2_beat_inner_vid),
        .south_tags      (partition2_beat_tags),
        .lookup_room     (lookup_room[0]),
        .lookup_hold     (lookup_hold),
        .key_valid       (key_valid[0]),
        .key             (stream0_key),
        .stream_valid    (stream0_valid),
        .stream_ready    (stream0_ready),
        .stream_data     (stream0_data),
        .stream_start    (stream0_start),
        .stream_end      (stream0_end),
        .stream_bytes    (stream0_bytes),
        .stream_group    (stream0_group),
        .stream_client   (stream0_client),
        .stream_error    (stream0_error)
    );

    subinterface_lookup u_lookup0 (
        .clk                (clk),
        .reset              (core_reset),
        .scan_en            (scan_en),
        .key_valid          (key_valid[0]),
        .key                (stream0_key),
        .lookup_room        (lookup_room[0]),
        .table_write_strobe (table_write_strobe),
        .table_write_memory (table_write_memory),
        .table_write_clear  (table_write_clear),
        .table_write_row    (table_write_row),
        .table_write_data   (table_write_data),
        .meta_valid         (meta0_valid),
        .meta_ready         (meta0_ready),
        .meta_subif         (meta0_subif),
        .meta_hit           (meta0_hit),
        .meta_group         (meta0_group),
        .meta_client        (meta0_client)
    );

    // Stream 1
    stream_merge #(
        .GROUP_LOW (1)
    ) u_merge1 (
        .clk             (clk),
        .reset           (core_reset),
        .scan_en         (scan_en),
        .north_valid     (partition1_beat_valid),
        .north_ready     (partition1_beat_ready),
        .north_data      (partition1_beat_data),
        .north_start     (partition1_beat_start),
        .north_end       (partition1_beat_end),
        .north_error     (partition1_beat_error),
        .north_bytes     (partition1_beat_bytes),
        .north_client    (partition1_beat_client),
        .north_outer_vid (partition1_beat_outer_vid),
        .north_inner_vid (partition1_beat_inner_vid),
        .north_tags      (partition1_beat_tags),
        .south_valid     (partition3_beat_valid),
        .south_ready     (partition3_beat_ready),
        .south_data      (partition3_beat_data),
        .south_start     (partition3_beat_start),
        .south_end       (partition3_beat_end),
        .south_error     (partition3_beat_error),
        .south_bytes     (partition3_beat_bytes),
        .south_client    (partition3_beat_client),
        .south_outer_vid (partition3_beat_outer_vid),
        .south_inner_vid (partition3_beat_inner_vid),
        .south_tags      (partition3_beat_tags),
        .lookup_room     (lookup_room[1]),
        .lookup_hold     (lookup_hold),
        .key_valid       (key_valid[1]),
        .key             (stream1_key),
        .stream_valid    (stream1_valid),
        .stream_ready    (stream1_ready),
        .stream_data     (stream1_data),
        .stream_start    (stream1_start),
        .stream_end      (stream1_end),
        .stream_bytes    (stream1_bytes),
        .stream_group    (stream1_group),
        .stream_client   (stream1_client),
        .stream_error    (stream1_error)
    );

    subinterface_lookup u_lookup1 (
        .clk                (clk),
        .reset              (core_reset),
        .scan_en            (scan_en),
        .key_valid          (key_valid[1]),
        .key                (stream1_key),
        .lookup_room        (lookup_room[1]),
        .table_write_strobe (table_write_strobe),
        .table_write_memory (table_write_memory),
        .table_write_clear  (table_write_clear),
        .table_write_row    (table_write_row),
        .table_write_data   (table_write_data),
        .meta_valid         (meta1_valid),
        .meta_ready         (meta1_ready),
        .meta_subif         (meta1_subif),
        .meta_hit           (meta1_hit),
        .meta_group         (meta1_group),
        .meta_client        (meta1_client)
    );

    // Register port
    register_port u_register_port (
        .reg_clk         (reg_clk),
        .reg_reset       (reg_reset),
        .scan_en         (scan_en),
        .reg_req         (reg_req),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .request_level   (request_level),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .engine_ack      (engine_ack),
        .engine_busy     (engine_busy),
        .engine_rdata    (engine_rdata)
    );

    config_engine u_config_engine (
        .clk                (clk),
        .reset              (core_reset),
        .scan_en            (scan_en),
        .request_level      (request_level),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_data       (request_data),
        .engine_ack         (engine_ack),
        .engine_busy        (engine_busy),
        .engine_rdata       (engine_rdata),
        .cfg_valid          (cfg_valid),
        .cfg_write          (cfg_write),
        .cfg_addr           (cfg_addr),
        .cfg_wdata          (cfg_wdata),
        .cfg_ready          (cfg_ready),
        .cfg_rvalid         (cfg_rvalid),
        .cfg_rdata          (cfg_rdata),
        .key_valid          (key_valid),
        .lookup_hold        (lookup_hold),
        .table_write_strobe (table_write_strobe),
        .table_write_memory (table_write_memory),
        .table_write_clear  (table_write_clear),
        .table_write_row    (table_write_row),
        .table_write_data   (table_write_data),
        .sensor_reading     (sensor_value),
        .sensor_alarm       (sensor_value_alarm),
        .sensor_arrived     (sensor_arrived)
    );

    // Thermal sensor
    thermal_sensor u_thermal_sensor (
        .clk     (sensor_clk),
        .enable  (sensor_enable),
        .reading (sensor_reading),
        .alarm   (sensor_alarm_raw)
    );

    sensor_interface u_sensor_interface (
        .sensor_clk      (sensor_clk),
        .sensor_reset    (sensor_reset),
        .sensor_enable   (sensor_enable),
        .sensor_reading  (sensor_reading),
        .sensor_alarm_in (sensor_alarm_raw),
        .held_word       (sensor_held_word),
        .held_toggle     (sensor_held_toggle),
        .sensor_alarm    (sensor_alarm)
    );

    sensor_capture u_sensor_capture (
        .clk         (clk),
        .reset       (core_reset),
        .held_word   (sensor_held_word),
        .held_toggle (sensor_held_toggle),
        .reading     (sensor_value),
        .alarm       (sensor_value_alarm),
        .arrived     (sensor_arrived)
    );

endmodule
