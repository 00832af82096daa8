// Die-to-database comparator slice

module ddc_slice #(
    parameter LANES = 8
) (
    input  wire                clk,
    input  wire                rst_n,

    input  wire                s_capt_tvalid,
    input  wire [10*LANES-1:0] s_capt_tdata,
    input  wire                s_capt_tlast,
    input  wire                s_capt_tuser,

    input  wire                s_capr_tvalid,
    input  wire [10*LANES-1:0] s_capr_tdata,
    input  wire                s_capr_tlast,
    input  wire                s_capr_tuser,

    input  wire                s_ref_tvalid,
    input  wire [20*LANES-1:0] s_ref_tdata,
    input  wire [7:0]          s_ref_tuser,
    input  wire                s_ref_tlast,

    output wire                m_flag_tvalid,
    output wire [26*LANES-1:0] m_flag_tdata,
    output wire                m_flag_tlast,
    output wire                m_flag_tuser,

    output wire [3:0]          sts_error,
    output wire                sts_table,

    input  wire                scan_en,
    input  wire [15:0]         scan_in,
    output wire [15:0]         scan_out
);

    // LANES sets the port widths and the number of lanes. The line buffers, the window store and the reference holds are built for eight lanes only.

    // Reset
    wire       rst_sampled_n;
    wire [2:0] rst_copy_n;

    ddc_reset_fanout #(
        .COPIES (3)
    ) u_reset (
        .clk           (clk),
        .rst_n         (rst_n),
        .rst_sampled_n (rst_sampled_n),
        .rst_copy_n    (rst_copy_n)
    );

    // Register every input port
    reg                ref_valid_s1;
    reg [1:0]          ref_type_s1;
    reg [5:0]          ref_context_s1;
    reg                ref_last_s1;
    reg [20*LANES-1:0] ref_data_s1;
    reg                capt_valid_s1;
    reg                capt_last_s1;
    reg                capt_user_s1;
    reg [10*LANES-1:0] capt_data_s1;
    reg                capr_valid_s1;
    reg                capr_last_s1;
    reg                capr_user_s1;
    reg [10*LANES-1:0] capr_data_s1;
    reg                scan_en_s1;

    always @(posedge clk) begin
        ref_valid_s1 <= s_ref_tvalid;
        ref_type_s1 <= s_ref_tuser[7:6];
        ref_context_s1 <= s_ref_tuser[5:0];
        ref_last_s1 <= s_ref_tlast;
        ref_data_s1 <= s_ref_tdata;
        capt_valid_s1 <= s_capt_tvalid;
        capt_last_s1 <= s_capt_tlast;
        capt_user_s1 <= s_capt_tuser;
        capt_data_s1 <= s_capt_tdata;
        capr_valid_s1 <= s_capr_tvalid;
        capr_last_s1 <= s_capr_tlast;
        capr_user_s1 <= s_capr_tuser;
        capr_data_s1 <= s_capr_tdata;
        scan_en_s1 <= scan_en;
    end

    // Pair the captured samples
    wire [20*LANES-1:0] capture_word_s1;

    genvar pixel;
    generate
        for (pixel = 0; pixel < LANES; pixel = pixel + 1) begin : capture_pixel
            assign capture_word_s1[20*pixel +: 20] = {capr_data_s1[10*pixel +: 10], capt_data_s1[10*pixel +: 10]};
        end
    endgenerate

    // Carry the live rows to meet the history reads
    reg [20*LANES-1:0] capture_live_s2;
    reg [10*LANES-1:0] reference_live_t_s2;
    integer            live_pixel;

    always @(posedge clk) begin
        capture_live_s2 <= capture_word_s1;
        for (live_pixel = 0; live_pixel < LANES; live_pixel = live_pixel + 1) begin
            reference_live_t_s2[10*live_pixel +: 10] <= ref_data_s1[20*live_pixel +: 10];
        end
    end

    // Configuration decoder
    wire [6:0]   pending_x;
    wire [5:0]   pending_y;
    wire         pending_table;
    wire         pending_valid;
    wire         table_write;
    wire         table_write_select;
    wire [5:0]   table_write_address;
    wire [255:0] table_write_data;
    wire         clear_errors;
    wire         config_error;
    wire         beats_enabled;
    wire         row_start;
    wire         row_end;
    wire         internal_row;
    wire         internal_end;

    ddc_config_decoder u_config (
        .clk                 (clk),
        .rst_n               (rst_copy_n[2]),
        .rst_sampled_n       (rst_sampled_n),
        .beats_enabled       (beats_enabled),
        .ref_valid_s1        (ref_valid_s1),
        .ref_type_s1         (ref_type_s1),
        .ref_last_s1         (ref_last_s1),
        .ref_data_s1         (ref_data_s1[137:0]),
        .scan_en_s1          (scan_en_s1),
        .row_start           (row_start),
        .row_end             (row_end),
        .internal_row        (internal_row),
        .internal_end        (internal_end),
        .pending_x           (pending_x),
        .pending_y           (pending_y),
        .pending_table       (pending_table),
        .pending_valid       (pending_valid),
        .table_write         (table_write),
        .table_write_select  (table_write_select),
        .table_write_address (table_write_address),
        .table_write_data    (table_write_data),
        .clear_errors        (clear_errors),
        .error               (config_error)
    );

    // Framing and slot control
    wire [3:0] capture_write;
    wire [2:0] reference_write;
    wire [3:0] capture_internal;
    wire [2:0] reference_internal;
    wire [7:0] write_index;
    wire [7:0] internal_index;
    wire [3:0] capture_row0;
    wire [3:0] capture_row1;
    wire [3:0] capture_row2;
    wire       capture_row3_history;
    wire [2:0] reference_row0;
    wire [2:0] reference_row1;
    wire       reference_row2_history;
    wire       context_write;
    wire       context_read;
    wire [7:0] context_read_index;
    wire       context_gate_enable;
    wire       slot_valid_s3;
    wire [3:0] store_first_s3;
    wire [3:0] store_last_s3;
    wire       first_s3;
    wire       last_s3;
    wire [2:0] shift_xi_s3;
    wire [1:0] shift_yi_s3;
    wire [3:0] fx_west_s5;
    wire [3:0] fx_east_s5;
    wire [3:0] fy_west_s6;
    wire [3:0] fy_east_s6;
    wire       table_s6;
    wire       flag_enable_west_s9;
    wire       flag_enable_east_s9;
    wire       lane_enable;
    wire [2:0] frame_errors;

    ddc_frame_control u_frame (
        .clk                    (clk),
        .rst_n                  (rst_copy_n[0]),
        .pipe_rst_n             (rst_copy_n[1]),
        .ref_valid_s1           (ref_valid_s1),
        .ref_type_s1            (ref_type_s1),
        .ref_last_s1            (ref_last_s1),
        .capt_valid_s1          (capt_valid_s1),
        .capt_last_s1           (capt_last_s1),
        .capt_user_s1           (capt_user_s1),
        .capr_valid_s1          (capr_valid_s1),
        .capr_last_s1           (capr_last_s1),
        .capr_user_s1           (capr_user_s1),
        .pending_x              (pending_x),
        .pending_y              (pending_y),
        .pending_table          (pending_table),
        .pending_valid          (pending_valid),
        .clear_errors           (clear_errors),
        .beats_enabled          (beats_enabled),
        .row_start              (row_start),
        .row_end                (row_end),
        .internal_row           (internal_row),
        .internal_end           (internal_end),
        .capture_write          (capture_write),
        .reference_write        (reference_write),
        .capture_internal       (capture_internal),
        .reference_internal     (reference_internal),
        .write_index            (write_index),
        .internal_index         (internal_index),
        .capture_row0           (capture_row0),
        .capture_row1           (capture_row1),
        .capture_row2           (capture_row2),
        .capture_row3_history   (capture_row3_history),
        .reference_row0         (reference_row0),
        .reference_row1         (reference_row1),
        .reference_row2_history (reference_row2_history),
        .context_write          (context_write),
        .context_read           (context_read),
        .context_read_index     (context_read_index),
        .context_gate_enable    (context_gate_enable),
        .slot_valid_s3          (slot_valid_s3),
        .store_first_s3         (store_first_s3),
        .store_last_s3          (store_last_s3),
        .first_s3               (first_s3),
        .last_s3                (last_s3),
        .shift_xi_s3            (shift_xi_s3),
        .shift_yi_s3            (shift_yi_s3),
        .fx_west_s5             (fx_west_s5),
        .fx_east_s5             (fx_east_s5),
        .fy_west_s6             (fy_west_s6),
        .fy_east_s6             (fy_east_s6),
        .table_s6               (table_s6),
        .flag_enable_west_s9    (flag_enable_west_s9),
        .flag_enable_east_s9    (flag_enable_east_s9),
        .lane_enable            (lane_enable),
        .flag_valid             (m_flag_tvalid),
        .flag_last              (m_flag_tlast),
        .flag_user              (m_flag_tuser),
        .errors                 (frame_errors),
        .active_table           (sts_table)
    );

    assign sts_error = {config_error, frame_errors};

    // Captured line buffer
    wire [159:0] capture_row0_s3;
    wire [159:0] capture_row1_s3;
    wire [159:0] capture_row2_s3;
    wire [159:0] capture_row3_s3;

    ddc_capture_buffer u_capture (
        .clk              (clk),
        .scan_en          (scan_en),
        .write_enable     (capture_write),
        .internal_address (capture_internal),
        .write_index      (write_index),
        .internal_index   (internal_index),
        .write_data       (capture_word_s1),
        .live_s2          (capture_live_s2),
        .select_row0      (capture_row0),
        .select_row1      (capture_row1),
        .select_row2      (capture_row2),
        .row3_history     (capture_row3_history),
        .row0_s3          (capture_row0_s3),
        .row1_s3          (capture_row1_s3),
        .row2_s3          (capture_row2_s3),
        .row3_s3          (capture_row3_s3)
    );

    // Reference line buffer
    wire [79:0]  reference_row0_t_s3;
    wire [159:0] reference_row1_s3;
    wire [79:0]  reference_row2_t_s3;

    ddc_reference_buffer u_reference (
        .clk              (clk),
        .scan_en          (scan_en),
        .write_enable     (reference_write),
        .internal_address (reference_internal),
        .write_index      (write_index),
        .internal_index   (internal_index),
        .write_data       (ref_data_s1),
        .live_t_s2        (reference_live_t_s2),
        .select_row0      (reference_row0),
        .select_row1      (reference_row1),
        .row2_history     (reference_row2_history),
        .row0_t_s3        (reference_row0_t_s3),
        .row1_s3          (reference_row1_s3),
        .row2_t_s3        (reference_row2_t_s3)
    );

    // Window store
    wire         store_clk;
    wire [319:0] port_a;
    wire [319:0] port_b;

    ddc_clock_gate u_store_gate (
        .clk       (clk),
        .enable    (slot_valid_s3),
        .scan_en   (scan_en),
        .gated_clk (store_clk)
    );

    ddc_window_store u_store (
        .clk         (store_clk),
        .window_s3   ({capture_row3_s3, capture_row2_s3, capture_row1_s3, capture_row0_s3}),
        .first_beat  (store_first_s3),
        .last_beat   (store_last_s3),
        .shift_xi_s3 (shift_xi_s3),
        .shift_yi_s3 (shift_yi_s3),
        .port_a      (port_a),
        .port_b      (port_b)
    );

    // Hold the reference beat and the last pixel of the beat before
    // These load on every store edge, because a row's slots reach the store without another slot between them.
    reg [239:0] hold_t;
    reg [79:0]  hold_r;
    reg [29:0]  hold_before_t;

    wire [79:0]  reference_row1_t_s3;
    wire [239:0] reference_t_s3 = {reference_row2_t_s3, reference_row1_t_s3, reference_row0_t_s3};

    generate
        for (pixel = 0; pixel < LANES; pixel = pixel + 1) begin : centre_pixel
            assign reference_row1_t_s3[10*pixel +: 10] = reference_row1_s3[20*pixel +: 10];

            always @(posedge store_clk) begin
                hold_r[10*pixel +: 10] <= reference_row1_s3[20*pixel + 10 +: 10];
            end
        end
    endgenerate

    always @(posedge store_clk) begin
        hold_before_t <= {hold_t[239:230], hold_t[159:150], hold_t[79:70]};
        hold_t <= reference_t_s3;
    end

    // Context delay line
    wire       context_clk;
    wire [5:0] context_s5;

    ddc_clock_gate u_context_gate (
        .clk       (clk),
        .enable    (context_gate_enable),
        .scan_en   (scan_en),
        .gated_clk (context_clk)
    );

    ddc_context_delay u_context (
        .clk           (context_clk),
        .write_enable  (context_write),
        .write_index   (write_index),
        .write_context (ref_context_s1),
        .read_enable   (context_read),
        .read_index    (context_read_index),
        .context_s5    (context_s5)
    );

    // Lane clocks
    wire [LANES-1:0] lane_clk;

    // Class tables
    // The table word and its broadcast copies are clocked by lane gates, which open for every output beat from S3 to S10.
    wire [191:0] thresholds_s7;

    ddc_class_table u_class (
        .clk             (clk),
        .gated_clk       (lane_clk[LANES/2-1]),
        .scan_en         (scan_en),
        .read_address_s5 (context_s5),
        .read_table_s6   (table_s6),
        .write_enable    (table_write),
        .write_table     (table_write_select),
        .write_address   (table_write_address),
        .write_data      (table_write_data),
        .thresholds_s7   (thresholds_s7)
    );

    // Broadcast the thresholds to each half of the strip
    reg [95:0] classify_west_s8;
    reg [95:0] classify_east_s8;
    reg [95:0] compare_west_s8;
    reg [95:0] compare_east_s8;
    reg [95:0] compare_west_s9;
    reg [95:0] compare_east_s9;

    always @(posedge lane_clk[1]) begin
        classify_west_s8 <= thresholds_s7[95:0];
        compare_west_s8 <= thresholds_s7[191:96];
        compare_west_s9 <= compare_west_s8;
    end

    always @(posedge lane_clk[LANES-2]) begin
        classify_east_s8 <= thresholds_s7[95:0];
        compare_east_s8 <= thresholds_s7[191:96];
        compare_east_s9 <= compare_east_s8;
    end

    // Lanes
    genvar lane;
    genvar row;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lane_slice
            localparam WEST = lane < LANES / 2;

            wire [95:0] classify_s8 = WEST ? classify_west_s8 : classify_east_s8;
            wire [89:0] win_t;
            wire [9:0]  ref_t_s7;
            wire [9:0]  ref_r_s7;
            wire [1:0]  class_s9;
            wire [17:0] v_t_s7;
            wire [17:0] v_r_s7;

            // Build the 3x3 reference window with the column borders
            for (row = 0; row < 3; row = row + 1) begin : window_row
                wire [9:0] centre = hold_t[80*row + 10*lane +: 10];
                wire [9:0] left;
                wire [9:0] right;

                if (lane == 0) begin : left_border
                    assign left = first_s3 ? centre : hold_before_t[10*row +: 10];
                end else begin : left_inner
                    assign left = hold_t[80*row + 10*(lane-1) +: 10];
                end

                if (lane == LANES - 1) begin : right_border
                    assign right = last_s3 ? centre : reference_t_s3[80*row +: 10];
                end else begin : right_inner
                    assign right = hold_t[80*row + 10*(lane+1) +: 10];
                end

                assign win_t[30*row +: 30] = {right, centre, left};
            end

            ddc_clock_gate u_gate (
                .clk       (clk),
                .enable    (lane_enable),
                .scan_en   (scan_en),
                .gated_clk (lane_clk[lane])
            );

            ddc_filter_lane u_filter (
                .clk               (lane_clk[lane]),
                .win_t             (win_t),
                .ref_r             (hold_r[10*lane +: 10]),
                .edge_threshold    (classify_s8[31:0]),
                .corner_threshold  (classify_s8[63:32]),
                .lineend_threshold (classify_s8[95:64]),
                .ref_t_s7          (ref_t_s7),
                .ref_r_s7          (ref_r_s7),
                .class_s9          (class_s9)
            );

            ddc_align_lane u_align (
                .clk    (lane_clk[lane]),
                .port_a (port_a[40*lane +: 40]),
                .port_b (port_b[40*lane +: 40]),
                .fx_s5  (WEST ? fx_west_s5 : fx_east_s5),
                .fy_s6  (WEST ? fy_west_s6 : fy_east_s6),
                .v_t_s7 (v_t_s7),
                .v_r_s7 (v_r_s7)
            );

            ddc_compare_lane u_compare (
                .clk                (lane_clk[lane]),
                .v_t_s7             (v_t_s7),
                .v_r_s7             (v_r_s7),
                .ref_t_s7           (ref_t_s7),
                .ref_r_s7           (ref_r_s7),
                .class_s9           (class_s9),
                .compare_thresholds (WEST ? compare_west_s9 : compare_east_s9),
                .flag_enable_s9     (WEST ? flag_enable_west_s9 : flag_enable_east_s9),
                .lane_data_s11      (m_flag_tdata[26*lane +: 26])
            );
        end
    endgenerate

    // Scan chains are stitched after synthesis
    assign scan_out = 16'd0;

endmodule
