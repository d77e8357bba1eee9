// Cianjur-RXBF receive beamformer

module rxbf (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [127:0] s_axis_tdata,
    input  wire         s_axis_tvalid,
    input  wire         s_axis_tlast,
    input  wire [1:0]   s_axis_tuser,
    output wire [63:0]  m_axis_tdata,
    output wire         m_axis_tvalid,
    output wire [1:0]   m_axis_tuser,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // Synchronise the reset
    wire synchronised_reset_n;
    wire reset_n;

    top_reset_distribution reset_distribution (
        .clk                  (clk),
        .rst_n                (rst_n),
        .synchronised_reset_n (synchronised_reset_n),
        .logic_reset_n        (reset_n)
    );

    // Track ingress packets
    wire       commit_pending;
    wire       lone_commit;
    wire       beat_valid;
    wire [1:0] beat_kind;
    wire       beat_last;
    wire       beat_commit;
    wire [3:0] beat_index;
    wire [1:0] packet_kind;
    wire       packet_end;
    wire       packet_well_formed;
    wire       snapshot_first;
    wire       snapshot_complete;
    wire       snapshot_marked;
    wire       snapshot_discarded;
    wire       commit_ride;

    top_ingress ingress (
        .clk                (clk),
        .reset_n            (reset_n),
        .s_axis_tvalid      (s_axis_tvalid),
        .s_axis_tlast       (s_axis_tlast),
        .s_axis_tuser       (s_axis_tuser),
        .commit_pending     (commit_pending),
        .lone_commit        (lone_commit),
        .beat_valid         (beat_valid),
        .beat_kind          (beat_kind),
        .beat_last          (beat_last),
        .beat_commit        (beat_commit),
        .beat_index         (beat_index),
        .packet_kind        (packet_kind),
        .packet_end         (packet_end),
        .packet_well_formed (packet_well_formed),
        .snapshot_first     (snapshot_first),
        .snapshot_complete  (snapshot_complete),
        .snapshot_marked    (snapshot_marked),
        .snapshot_discarded (snapshot_discarded),
        .commit_ride        (commit_ride)
    );

    // Generate the tone reference
    wire        tone_set;
    wire [9:0]  tone_amplitude_i;
    wire [9:0]  tone_amplitude_q;
    wire [19:0] reference;

    top_tone_reference tone_reference (
        .clk              (clk),
        .reset_n          (reset_n),
        .tone_set         (tone_set),
        .tone_amplitude_i (tone_amplitude_i),
        .tone_amplitude_q (tone_amplitude_q),
        .reference        (reference)
    );

    // Feed each lane under its tile
    wire [127:0] pin_data;
    wire [127:0] lane_data;
    wire [7:0]   lane_valid;
    wire [15:0]  lane_kind;
    wire [7:0]   lane_last;
    wire [7:0]   lane_commit;
    wire [159:0] cal_reference;
    wire [7:0]   tile_reset_n;

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : lanes
            top_lane_feeder feeder (
                .clk                  (clk),
                .reset_n              (reset_n),
                .synchronised_reset_n (synchronised_reset_n),
                .lane_pins            (s_axis_tdata[16 * lane +: 16]),
                .beat_valid           (beat_valid),
                .beat_kind            (beat_kind),
                .beat_last            (beat_last),
                .beat_commit          (beat_commit),
                .reference            (reference),
                .pin_data             (pin_data[16 * lane +: 16]),
                .lane_data            (lane_data[16 * lane +: 16]),
                .lane_valid           (lane_valid[lane]),
                .lane_kind            (lane_kind[2 * lane +: 2]),
                .lane_last            (lane_last[lane]),
                .lane_commit          (lane_commit[lane]),
                .cal_reference        (cal_reference[20 * lane +: 20]),
                .tile_reset_n         (tile_reset_n[lane])
            );
        end
    endgenerate

    // Decode commands on lane 3
    wire        readback_pending;
    wire        readback_request;
    wire [1:0]  readback_target;
    wire [6:0]  readback_operand;
    wire        malformed_packet;
    wire        param_valid;
    wire        start_valid;
    wire        stop_valid;
    wire        covariance_reset_valid;
    wire        clear_status;
    wire [7:0]  param_index;
    wire [31:0] param_value;
    wire [15:0] start_passes;

    top_control_decoder control_decoder (
        .clk                    (clk),
        .reset_n                (reset_n),
        .lane_word              (pin_data[63:48]),
        .beat_valid             (beat_valid),
        .beat_index             (beat_index),
        .packet_kind            (packet_kind),
        .packet_end             (packet_end),
        .packet_well_formed     (packet_well_formed),
        .readback_pending       (readback_pending),
        .tone_set               (tone_set),
        .tone_amplitude_i       (tone_amplitude_i),
        .tone_amplitude_q       (tone_amplitude_q),
        .readback_request       (readback_request),
        .readback_target        (readback_target),
        .readback_operand       (readback_operand),
        .malformed_packet       (malformed_packet),
        .param_valid            (param_valid),
        .start_valid            (start_valid),
        .stop_valid             (stop_valid),
        .covariance_reset_valid (covariance_reset_valid),
        .clear_status           (clear_status),
        .param_index            (param_index),
        .param_value            (param_value),
        .start_passes           (start_passes)
    );

    // Control calibration passes
    wire        calibration_running;
    wire        engine_idle;
    wire        commit_request;
    wire        pass_done;
    wire        engine_idle_sampled;
    wire        pass_active;
    wire        pass_start;
    wire [6:0]  pass_slot;
    wire [15:0] pass_cycles;
    wire        capture_enable;
    wire [1:0]  capture_beat;

    top_pass_control pass_control (
        .clk                 (clk),
        .reset_n             (reset_n),
        .snapshot_first      (snapshot_first),
        .snapshot_complete   (snapshot_complete),
        .commit_ride         (commit_ride),
        .readback_pending    (readback_pending),
        .calibration_running (calibration_running),
        .engine_idle         (engine_idle),
        .commit_request      (commit_request),
        .pass_done           (pass_done),
        .engine_idle_sampled (engine_idle_sampled),
        .pass_active         (pass_active),
        .commit_pending      (commit_pending),
        .lone_commit         (lone_commit),
        .pass_start          (pass_start),
        .pass_slot           (pass_slot),
        .pass_cycles         (pass_cycles),
        .capture_enable      (capture_enable),
        .capture_beat        (capture_beat)
    );

    // Connect tiles west to east
    wire [7:0]   psum_valid;
    wire [199:0] psum_beam0_i;
    wire [199:0] psum_beam0_q;
    wire [199:0] psum_beam1_i;
    wire [199:0] psum_beam1_q;
    wire [255:0] halo_west_out;
    wire [255:0] halo_east_out;
    wire [7:0]   cal_valid;
    wire [127:0] cal_sample;
    wire [175:0] cal_error;
    wire         coef_valid;
    wire [7:0]   coef_address;
    wire [23:0]  coef_data;

    rxbf_tile tile0 (
        .clk           (clk),
        .rst_n         (tile_reset_n[0]),
        .tile_id       (3'd0),
        .lane_data     (lane_data[15:0]),
        .lane_valid    (lane_valid[0]),
        .lane_kind     (lane_kind[1:0]),
        .lane_last     (lane_last[0]),
        .lane_commit   (lane_commit[0]),
        .psum_valid    (psum_valid[0]),
        .psum_beam0_i  (psum_beam0_i[24:0]),
        .psum_beam0_q  (psum_beam0_q[24:0]),
        .psum_beam1_i  (psum_beam1_i[24:0]),
        .psum_beam1_q  (psum_beam1_q[24:0]),
        .halo_west_in  (32'd0),
        .halo_west_out (halo_west_out[31:0]),
        .halo_east_in  (halo_west_out[63:32]),
        .halo_east_out (halo_east_out[31:0]),
        .coef_valid    (coef_valid),
        .coef_address  (coef_address),
        .coef_data     (coef_data),
        .cal_reference (cal_reference[19:0]),
        .cal_valid     (cal_valid[0]),
        .cal_sample    (cal_sample[15:0]),
        .cal_error     (cal_error[21:0]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[1:0]),
        .scan_out      (scan_out[1:0])
    );

    rxbf_tile tile1 (
        .clk           (clk),
        .rst_n         (tile_reset_n[1]),
        .tile_id       (3'd1),
        .lane_data     (lane_data[31:16]),
        .lane_valid    (lane_valid[1]),
        .lane_kind     (lane_kind[3:2]),
        .lane_last     (lane_last[1]),
        .lane_commit   (lane_commit[1]),
        .psum_valid    (psum_valid[1]),
        .psum_beam0_i  (psum_beam0_i[49:25]),
        .psum_beam0_q  (psum_beam0_q[49:25]),
        .psum_beam1_i  (psum_beam1_i[49:25]),
        .psum_beam1_q  (psum_beam1_q[49:25]),
        .halo_west_in  (halo_east_out[31:0]),
        .halo_west_out (halo_west_out[63:32]),
        .halo_east_in  (halo_west_out[95:64]),
        .halo_east_out (halo_east_out[63:32]),
        .coef_valid    (coef_valid),
        .coef_address  (coef_address),
        .coef_data     (coef_data),
        .cal_reference (cal_reference[39:20]),
        .cal_valid     (cal_valid[1]),
        .cal_sample    (cal_sample[31:16]),
        .cal_error     (cal_error[43:22]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[3:2]),
        .scan_out      (scan_out[3:2])
    );

    rxbf_tile tile2 (
        .clk           (clk),
        .rst_n         (tile_reset_n[2]),
        .tile_id       (3'd2),
        .lane_data     (lane_data[47:32]),
        .lane_valid    (lane_valid[2]),
        .lane_kind     (lane_kind[5:4]),
        .lane_last     (lane_last[2]),
        .lane_commit   (lane_commit[2]),
        .psum_valid    (psum_valid[2]),
        .psum_beam0_i  (psum_beam0_i[74:50]),
        .psum_beam0_q  (psum_beam0_q[74:50]),
        .psum_beam1_i  (psum_beam1_i[74:50]),
        .psum_beam1_q  (psum_beam1_q[74:50]),
        .halo_west_in  (halo_east_out[63:32]),
        .halo_west_out (halo_west_out[95:64]),
        .halo_east_in  (halo_west_out[127:96]),
        .halo_east_out (halo_east_out[95:64]),
        .coef_valid    (coef_valid),
        .coef_address  (coef_address),
        .coef_data     (coef_data),
        .cal_reference (cal_reference[59:40]),
        .cal_valid     (cal_valid[2]),
        .cal_sample    (cal_sample[47:32]),
        .cal_error     (cal_error[65:44]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[5:4]),
        .scan_out      (scan_out[5:4])
    );

    rxbf_tile tile3 (
        .clk           (clk),
        .rst_n         (tile_reset_n[3]),
        .tile_id       (3'd3),
        .lane_data     (lane_data[63:48]),
        .lane_valid    (lane_valid[3]),
        .lane_kind     (lane_kind[7:6]),
        .lane_last     (lane_last[3]),
        .lane_commit   (lane_commit[3]),
        .psum_valid    (psum_valid[3]),
        .psum_beam0_i  (psum_beam0_i[99:75]),
        .psum_beam0_q  (psum_beam0_q[99:75]),
        .psum_beam1_i  (psum_beam1_i[99:75]),
        .psum_beam1_q  (psum_beam1_q[99:75]),
        .halo_west_in  (halo_east_out[95:64]),
        .halo_west_out (halo_west_out[127:96]),
        .halo_east_in  (halo_west_out[159:128]),
        .halo_east_out (halo_east_out[127:96]),
        .coef_valid    (coef_valid),
        .coef_address  (coef_address),
        .coef_data     (coef_data),
        .cal_reference (cal_reference[79:60]),
        .cal_valid     (cal_valid[3]),
        .cal_sample    (cal_sample[63:48]),
        .cal_error     (cal_error[87:66]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[7:6]),
        .scan_out      (scan_out[7:6])
    );

    rxbf_tile tile4 (
        .clk           (clk),
        .rst_n         (tile_reset_n[4]),
        .tile_id       (3'd4),
        .lane_data     (lane_data[79:64]),
        .lane_valid    (lane_valid[4]),
        .lane_kind     (lane_kind[9:8]),
        .lane_last     (lane_last[4]),
        .lane_commit   (lane_commit[4]),
        .psum_valid    (psum_valid[4]),
        .psum_beam0_i  (psum_beam0_i[124:100]),
        .psum_beam0_q  (psum_beam0_q[124:100]),
        .psum_beam1_i  (psum_beam1_i[124:100]),
        .psum_beam1_q  (psum_beam1_q[124:100]),
        .halo_west_in  (halo_east_out[127:96]),
        .halo_west_out (halo_west_out[159:128]),
        .halo_east_in  (halo_west_out[191:160]),
        .halo_east_out (halo_east_out[159:128]),
        .coef_valid    (coef_valid),
        .coef_address  (coef_address),
        .coef_data     (coef_data),
        .cal_reference (cal_reference[99:80]),
        .cal_valid     (cal_valid[4]),
        .cal_sample    (cal_sample[79:64]),
        .cal_error     (cal_error[109:88]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[9:8]),
        .scan_out      (scan_out[9:8])
    );

    rxbf_tile tile5 (
        .clk           (clk),
        .rst_n         (tile_reset_n[5]),
        .tile_id       (3'd5),
        .lane_data     (lane_data[95:80]),
        .lane_valid    (lane_valid[5]),
        .lane_kind     (lane_kind[11:10]),
        .lane_last     (lane_last[5]),
        .lane_commit   (lane_commit[5]),
        .psum_valid    (psum_valid[5]),
        .psum_beam0_i  (psum_beam0_i[149:125]),
        .psum_beam0_q  (psum_beam0_q[149:125]),
        .psum_beam1_i  (psum_beam1_i[149:125]),
        .psum_beam1_q  (psum_beam1_q[149:125]),
        .halo_west_in  (halo_east_out[159:128]),
        .halo_west_out (halo_west_out[191:160]),
        .halo_east_in  (halo_west_out[223:192]),
        .halo_east_out (halo_east_out[191:160]),
        .coef_valid    (coef_valid),
        .coef_address  (coef_address),
        .coef_data     (coef_data),
        .cal_reference (cal_reference[119:100]),
        .cal_valid     (cal_valid[5]),
        .cal_sample    (cal_sample[95:80]),
        .cal_error     (cal_error[131:110]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[11:10]),
        .scan_out      (scan_out[11:10])
    );

    rxbf_tile tile6 (
        .clk           (clk),
        .rst_n         (tile_reset_n[6]),
        .tile_id       (3'd6),
        .lane_data     (lane_data[111:96]),
        .lane_valid    (lane_valid[6]),
        .lane_kind     (lane_kind[13:12]),
        .lane_last     (lane_last[6]),
        .lane_commit   (lane_commit[6]),
        .psum_valid    (psum_valid[6]),
        .psum_beam0_i  (psum_beam0_i[174:150]),
        .psum_beam0_q  (psum_beam0_q[174:150]),
        .psum_beam1_i  (psum_beam1_i[174:150]),
        .psum_beam1_q  (psum_beam1_q[174:150]),
        .halo_west_in  (halo_east_out[191:160]),
        .halo_west_out (halo_west_out[223:192]),
        .halo_east_in  (halo_west_out[255:224]),
        .halo_east_out (halo_east_out[223:192]),
        .coef_valid    (coef_valid),
        .coef_address  (coef_address),
        .coef_data     (coef_data),
        .cal_reference (cal_reference[139:120]),
        .cal_valid     (cal_valid[6]),
        .cal_sample    (cal_sample[111:96]),
        .cal_error     (cal_error[153:132]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[13:12]),
        .scan_out      (scan_out[13:12])
    );

    rxbf_tile tile7 (
        .clk           (clk),
        .rst_n         (tile_reset_n[7]),
        .tile_id       (3'd7),
        .lane_data     (lane_data[127:112]),
        .lane_valid    (lane_valid[7]),
        .lane_kind     (lane_kind[15:14]),
        .lane_last     (lane_last[7]),
        .lane_commit   (lane_commit[7]),
        .psum_valid    (psum_valid[7]),
        .psum_beam0_i  (psum_beam0_i[199:175]),
        .psum_beam0_q  (psum_beam0_q[199:175]),
        .psum_beam1_i  (psum_beam1_i[199:175]),
        .psum_beam1_q  (psum_beam1_q[199:175]),
        .halo_west_in  (halo_east_out[223:192]),
        .halo_west_out (halo_west_out[255:224]),
        .halo_east_in  (32'd0),
        .halo_east_out (halo_east_out[255:224]),
        .coef_valid    (coef_valid),
        .coef_address  (coef_address),
        .coef_data     (coef_data),
        .cal_reference (cal_reference[159:140]),
        .cal_valid     (cal_valid[7]),
        .cal_sample    (cal_sample[127:112]),
        .cal_error     (cal_error[175:154]),
        .scan_en       (scan_en),
        .scan_in       (scan_in[15:14]),
        .scan_out      (scan_out[15:14])
    );

    // Add the partial beams
    wire [63:0] beam_word;

    top_beam_adder beam_adder (
        .clk          (clk),
        .psum_beam0_i (psum_beam0_i),
        .psum_beam0_q (psum_beam0_q),
        .psum_beam1_i (psum_beam1_i),
        .psum_beam1_q (psum_beam1_q),
        .beam_word    (beam_word)
    );

    // Capture the pass snapshot
    wire [4:0]   error_index;
    wire [21:0]  error_data;
    wire [3:0]   error_pair;
    wire [63:0]  error_pair_word;
    wire         capture_write_ram0;
    wire         capture_write_ram1;
    wire [7:0]   capture_address;
    wire [127:0] capture_data;

    top_capture capture (
        .clk             (clk),
        .reset_n         (reset_n),
        .scan_en         (scan_en),
        .capture_enable  (capture_enable),
        .capture_beat    (capture_beat),
        .pass_slot       (pass_slot),
        .cal_sample      (cal_sample),
        .cal_error       (cal_error),
        .error_index     (error_index),
        .error_data      (error_data),
        .error_pair      (error_pair),
        .error_pair_word (error_pair_word),
        .write_ram0      (capture_write_ram0),
        .write_ram1      (capture_write_ram1),
        .write_address   (capture_address),
        .write_data      (capture_data)
    );

    // Count status events
    wire        row_quiet_skip;
    wire        row_denominator_reset;
    wire        row_bound_hold;
    wire        status_load;
    wire [1:0]  status_select;
    wire [63:0] status_word;

    top_status status (
        .clk                   (clk),
        .reset_n               (reset_n),
        .scan_en               (scan_en),
        .clear_status          (clear_status),
        .snapshot_complete     (snapshot_complete),
        .snapshot_discarded    (snapshot_discarded),
        .malformed_packet      (malformed_packet),
        .pass_done             (pass_done),
        .row_quiet_skip        (row_quiet_skip),
        .row_denominator_reset (row_denominator_reset),
        .row_bound_hold        (row_bound_hold),
        .calibration_running   (calibration_running),
        .commit_ride           (commit_ride),
        .pass_cycles           (pass_cycles),
        .status_load           (status_load),
        .status_select         (status_select),
        .status_word           (status_word)
    );

    // Serve readback requests
    wire         beam_ahead;
    wire         readback_read;
    wire [7:0]   readback_address;
    wire [31:0]  readback_data;
    wire         readback_snapshot_read;
    wire [7:0]   readback_snapshot_address;
    wire [127:0] snapshot_data0;
    wire [127:0] snapshot_data1;
    wire         readback_valid;
    wire         readback_last;
    wire [63:0]  readback_word;

    top_readback readback (
        .clk                 (clk),
        .reset_n             (reset_n),
        .scan_en             (scan_en),
        .request             (readback_request),
        .request_target      (readback_target),
        .request_operand     (readback_operand),
        .pass_active         (pass_active),
        .engine_idle_sampled (engine_idle_sampled),
        .beam_ahead          (beam_ahead),
        .m_axis_tvalid       (m_axis_tvalid),
        .m_axis_tuser        (m_axis_tuser),
        .pending             (readback_pending),
        .status_load         (status_load),
        .status_select       (status_select),
        .status_word         (status_word),
        .error_pair          (error_pair),
        .error_pair_word     (error_pair_word),
        .readback_read       (readback_read),
        .readback_address    (readback_address),
        .readback_data       (readback_data),
        .snapshot_read       (readback_snapshot_read),
        .snapshot_address    (readback_snapshot_address),
        .snapshot_data0      (snapshot_data0),
        .snapshot_data1      (snapshot_data1),
        .readback_valid      (readback_valid),
        .readback_last       (readback_last),
        .readback_word       (readback_word)
    );

    // Drive the beam stream
    top_output output_stage (
        .clk               (clk),
        .reset_n           (reset_n),
        .snapshot_complete (snapshot_complete),
        .snapshot_marked   (snapshot_marked),
        .beam_word         (beam_word),
        .readback_valid    (readback_valid),
        .readback_last     (readback_last),
        .readback_word     (readback_word),
        .beam_ahead        (beam_ahead),
        .m_axis_tdata      (m_axis_tdata),
        .m_axis_tvalid     (m_axis_tvalid),
        .m_axis_tuser      (m_axis_tuser)
    );

    // Run the RLS engine
    wire         init_done;
    wire         engine_snapshot_read;
    wire [7:0]   engine_snapshot_address;
    wire         covariance0_ce;
    wire         covariance0_we;
    wire [7:0]   covariance0_address;
    wire [63:0]  covariance0_write_data;
    wire [63:0]  covariance0_read_data;
    wire         covariance1_ce;
    wire         covariance1_we;
    wire [7:0]   covariance1_address;
    wire [63:0]  covariance1_write_data;
    wire [63:0]  covariance1_read_data;
    wire         coefficient_ce;
    wire         coefficient_we;
    wire [7:0]   coefficient_address;
    wire [31:0]  coefficient_write_data;
    wire [31:0]  coefficient_read_data;

    rls_engine rls_engine (
        .clk                    (clk),
        .rst_n                  (reset_n),
        .scan_en                (scan_en),
        .param_valid            (param_valid),
        .param_index            (param_index),
        .param_value            (param_value),
        .start_valid            (start_valid),
        .start_passes           (start_passes),
        .stop_valid             (stop_valid),
        .covariance_reset_valid (covariance_reset_valid),
        .pass_start             (pass_start),
        .pass_slot              (pass_slot),
        .engine_idle            (engine_idle),
        .calibration_running    (calibration_running),
        .init_done              (init_done),
        .snapshot_read          (engine_snapshot_read),
        .snapshot_address       (engine_snapshot_address),
        .snapshot_data0         (snapshot_data0),
        .snapshot_data1         (snapshot_data1),
        .error_index            (error_index),
        .error_data             (error_data),
        .covariance0_ce         (covariance0_ce),
        .covariance0_we         (covariance0_we),
        .covariance0_address    (covariance0_address),
        .covariance0_write_data (covariance0_write_data),
        .covariance0_read_data  (covariance0_read_data),
        .covariance1_ce         (covariance1_ce),
        .covariance1_we         (covariance1_we),
        .covariance1_address    (covariance1_address),
        .covariance1_write_data (covariance1_write_data),
        .covariance1_read_data  (covariance1_read_data),
        .coefficient_ce         (coefficient_ce),
        .coefficient_we         (coefficient_we),
        .coefficient_address    (coefficient_address),
        .coefficient_write_data (coefficient_write_data),
        .coefficient_read_data  (coefficient_read_data),
        .readback_read          (readback_read),
        .readback_address       (readback_address),
        .readback_data          (readback_data),
        .coef_valid             (coef_valid),
        .coef_address           (coef_address),
        .coef_data              (coef_data),
        .commit_request         (commit_request),
        .pass_done              (pass_done),
        .row_quiet_skip         (row_quiet_skip),
        .row_denominator_reset  (row_denominator_reset),
        .row_bound_hold         (row_bound_hold)
    );

    // Arbitrate the snapshot SRAMs
    wire         snapshot0_ce;
    wire         snapshot0_we;
    wire [7:0]   snapshot0_address;
    wire         snapshot1_ce;
    wire         snapshot1_we;
    wire [7:0]   snapshot1_address;
    wire [127:0] snapshot_write_data;

    top_snapshot_arbiter snapshot_arbiter (
        .write_ram0       (capture_write_ram0),
        .write_ram1       (capture_write_ram1),
        .write_address    (capture_address),
        .write_data       (capture_data),
        .engine_read      (engine_snapshot_read),
        .engine_address   (engine_snapshot_address),
        .readback_read    (readback_snapshot_read),
        .readback_address (readback_snapshot_address),
        .ram0_ce          (snapshot0_ce),
        .ram0_we          (snapshot0_we),
        .ram0_address     (snapshot0_address),
        .ram1_ce          (snapshot1_ce),
        .ram1_we          (snapshot1_we),
        .ram1_address     (snapshot1_address),
        .ram_write_data   (snapshot_write_data)
    );

    sram_256x128 snapshot_ram0 (
        .clk     (clk),
        .ce_in   (snapshot0_ce),
        .we_in   (snapshot0_we),
        .addr_in (snapshot0_address),
        .wd_in   (snapshot_write_data),
        .rd_out  (snapshot_data0)
    );

    sram_256x128 snapshot_ram1 (
        .clk     (clk),
        .ce_in   (snapshot1_ce),
        .we_in   (snapshot1_we),
        .addr_in (snapshot1_address),
        .wd_in   (snapshot_write_data),
        .rd_out  (snapshot_data1)
    );

    // Connect the engine SRAMs
    sram_256x64 covariance_ram0 (
        .clk     (clk),
        .ce_in   (covariance0_ce),
        .we_in   (covariance0_we),
        .addr_in (covariance0_address),
        .wd_in   (covariance0_write_data),
        .rd_out  (covariance0_read_data)
    );

    sram_256x64 covariance_ram1 (
        .clk     (clk),
        .ce_in   (covariance1_ce),
        .we_in   (covariance1_we),
        .addr_in (covariance1_address),
        .wd_in   (covariance1_write_data),
        .rd_out  (covariance1_read_data)
    );

    sram_256x32 coefficient_ram (
        .clk     (clk),
        .ce_in   (coefficient_ce),
        .we_in   (coefficient_we),
        .addr_in (coefficient_address),
        .wd_in   (coefficient_write_data),
        .rd_out  (coefficient_read_data)
    );

endmodule
