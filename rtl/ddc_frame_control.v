// Row framing and slot control

module ddc_frame_control (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       pipe_rst_n,

    input  wire       ref_valid_s1,
    input  wire [1:0] ref_type_s1,
    input  wire       ref_last_s1,
    input  wire       capt_valid_s1,
    input  wire       capt_last_s1,
    input  wire       capt_user_s1,
    input  wire       capr_valid_s1,
    input  wire       capr_last_s1,
    input  wire       capr_user_s1,

    input  wire [6:0] pending_x,
    input  wire [5:0] pending_y,
    input  wire       pending_table,
    input  wire       pending_valid,
    input  wire       clear_errors,

    output reg        beats_enabled,
    output wire       row_start,
    output wire       row_end,
    output wire       internal_row,
    output wire       internal_end,

    output wire [3:0] capture_write,
    output wire [2:0] reference_write,
    output wire [3:0] capture_internal,
    output wire [2:0] reference_internal,
    output reg  [7:0] write_index,
    output reg  [7:0] internal_index,

    output reg  [3:0] capture_row0,
    output reg  [3:0] capture_row1,
    output reg  [3:0] capture_row2,
    output reg        capture_row3_history,
    output reg  [2:0] reference_row0,
    output reg  [2:0] reference_row1,
    output reg        reference_row2_history,

    output wire       context_write,
    output wire       context_read,
    output wire [7:0] context_read_index,
    output wire       context_gate_enable,

    output reg        slot_valid_s3,
    output reg  [3:0] store_first_s3,
    output reg  [3:0] store_last_s3,
    output reg        first_s3,
    output reg        last_s3,
    output reg  [2:0] shift_xi_s3,
    output reg  [1:0] shift_yi_s3,
    output reg  [3:0] fx_west_s5,
    output reg  [3:0] fx_east_s5,
    output reg  [3:0] fy_west_s6,
    output reg  [3:0] fy_east_s6,
    output reg        table_s6,
    output reg        flag_enable_west_s9,
    output reg        flag_enable_east_s9,
    output reg        lane_enable,

    output reg        flag_valid,
    output reg        flag_last,
    output reg        flag_user,
    output reg  [2:0] errors,
    output wire       active_table
);

    // Stream and row state
    reg        row_boundary;
    reg        row_interrupted;
    reg        row_open;
    reg        row_is_last;
    reg        row_not_first;
    reg [1:0]  row_number;
    reg        swath_open;
    reg        internal_active;
    reg        after_slot;
    reg [3:0]  capture_written;
    reg [2:0]  reference_written;
    reg [1:0]  front_row;

    // Row settings
    reg [6:0]  current_x;
    reg [5:0]  current_y;
    reg        current_table;
    reg        current_valid;
    reg [6:0]  previous_x;
    reg [5:0]  previous_y;
    reg        previous_table;
    reg        previous_valid;

    // Slot pipeline
    reg        slot_valid_s2;
    reg        first_s2;
    reg [6:0]  x_s2;
    reg [5:0]  y_s2;
    reg        table_s2;
    reg        table_s3;
    reg        table_s4;
    reg        table_s5;
    reg [3:0]  fx_s3;
    reg [3:0]  fx_s4;
    reg [3:0]  fy_s3;
    reg [3:0]  fy_s4;
    reg [3:0]  fy_s5;
    reg [8:2]  enable_pipe;
    reg [10:2] valid_pipe;
    reg [10:2] last_pipe;
    reg [10:2] user_pipe;

    // Classify the S1 beat
    // A row cut by a reset ends only at an idle cycle or at TLAST, so its beat count is ignored.
    wire       pixel_beat = ref_valid_s1 & (ref_type_s1 != 2'd3);
    wire       first_type = ref_type_s1 == 2'd1;
    wire       last_type = ref_type_s1 == 2'd2;
    wire       at_boundary = ~row_open & row_boundary;
    wire [7:0] beat_index = at_boundary ? 8'd0 : write_index;
    wire       final_beat = beat_index == 8'd255;
    wire       ends_row = ref_last_s1 | (final_beat & ~row_interrupted);
    wire       early_last = ref_last_s1 & ~final_beat;
    wire       start_beat = pixel_beat & at_boundary;

    // Accept rows of an open swath, and first rows
    wire       start_taken = start_beat & beats_enabled & (first_type | swath_open);
    wire       beat_taken = (pixel_beat & row_open) | start_taken;
    wire       end_taken = beat_taken & ends_row;
    wire       full_end = end_taken & ~early_last;
    wire       this_row_last = start_taken ? last_type : row_is_last;
    wire       this_row_not_first = start_taken ? ~first_type : row_not_first;

    assign row_start = start_taken;
    assign row_end = end_taken;

    // Run the internal row after a swath's last row
    wire       internal_start = full_end & this_row_last;
    wire       internal_first = internal_active & (internal_index == 8'd0);
    wire       internal_final = internal_active & (internal_index == 8'd255);

    assign internal_row = internal_active;
    assign internal_end = internal_final;

    // Form the slot of this cycle
    // A row's last output beat has a slot of its own in the cycle after the row, which may also be the next row's first slot.
    wire       front_start = (start_taken & ~first_type) | internal_first;
    wire       front_slot = (beat_taken & this_row_not_first) | internal_active;
    wire [7:0] front_index = internal_active ? internal_index : write_index;
    wire       out_slot = (front_slot & (front_index != 8'd0)) | after_slot;
    wire       out_first = front_slot & (front_index == 8'd1);
    wire       out_user = out_first & (front_row == 2'd1);
    wire       slot_valid = front_slot | after_slot;

    // Write the row buffers
    // The first beat of a row writes the next buffer, because the pointer turns on that same edge.
    wire [3:0] capture_next = {capture_written[2:0], capture_written[3]};
    wire [2:0] reference_next = {reference_written[1:0], reference_written[2]};
    wire [3:0] capture_target = start_taken ? capture_next : capture_written;
    wire [2:0] reference_target = start_taken ? reference_next : reference_written;

    assign capture_write = beat_taken ? capture_target : 4'd0;
    assign reference_write = beat_taken ? reference_target : 3'd0;

    // Address the internal row's history at its own index
    // In the internal row's first slot these selects still name the row before, which is harmless because both indices are 0 then.
    assign capture_internal = internal_active ? (capture_row0 | capture_row1 | capture_row2) : 4'd0;
    assign reference_internal = internal_active ? (reference_row0 | reference_row1) : 3'd0;

    // Drive the context delay line
    assign context_write = beat_taken;
    assign context_read = front_slot;
    assign context_read_index = front_index;
    assign context_gate_enable = beat_taken | slot_valid | valid_pipe[2] | valid_pipe[3] | valid_pipe[4];

    // Follow the stream on every cycle
    // These registers have no reset, so that a row cut by a reset is tracked to its end and not resumed.
    always @(posedge clk) begin
        row_boundary <= ~pixel_beat | ends_row;
        if (pixel_beat & ~ends_row) begin
            write_index <= beat_index + 8'd1;
        end else if (pixel_beat | ~row_open) begin
            write_index <= 8'd0;
        end
    end

    // Keep the row and swath state
    wire [1:0] next_row_number = (row_number == 2'd2) ? 2'd2 : row_number + 2'd1;

    always @(posedge clk) begin
        if (~rst_n) begin
            beats_enabled <= 1'b0;
            row_interrupted <= 1'b1;
            row_open <= 1'b0;
            row_is_last <= 1'b0;
            row_not_first <= 1'b0;
            row_number <= 2'd0;
            swath_open <= 1'b0;
        end else begin
            beats_enabled <= 1'b1;
            row_interrupted <= row_interrupted & pixel_beat & ~ref_last_s1;

            if (start_taken) begin
                row_is_last <= last_type;
                row_not_first <= ~first_type;
                row_number <= first_type ? 2'd0 : next_row_number;
            end

            if (end_taken) begin
                row_open <= 1'b0;
            end else if (start_taken) begin
                row_open <= 1'b1;
            end

            if (end_taken & (early_last | this_row_last)) begin
                swath_open <= 1'b0;
            end else if (start_taken & first_type) begin
                swath_open <= 1'b1;
            end
        end
    end

    // Count the internal row and mark the slot after each row
    always @(posedge clk) begin
        if (~rst_n) begin
            internal_active <= 1'b0;
            internal_index <= 8'd0;
            after_slot <= 1'b0;
        end else begin
            if (internal_start) begin
                internal_active <= 1'b1;
            end else if (internal_final) begin
                internal_active <= 1'b0;
            end

            if (internal_start) begin
                internal_index <= 8'd0;
            end else if (internal_active) begin
                internal_index <= internal_index + 8'd1;
            end

            after_slot <= (full_end & this_row_not_first) | internal_final;
        end
    end

    // Turn the write pointers and pick the history rows
    // The internal row does not turn the pointers, so its history stays put while the next swath's first row writes the free buffer.
    wire [3:0] capture_before = {capture_written[0], capture_written[3:1]};
    wire [3:0] capture_before2 = {capture_written[1:0], capture_written[3:2]};
    wire [2:0] reference_before = {reference_written[0], reference_written[2:1]};

    always @(posedge clk) begin
        if (~rst_n) begin
            capture_written <= 4'b0001;
            reference_written <= 3'b001;
            front_row <= 2'd0;
            capture_row0 <= 4'd0;
            capture_row1 <= 4'd0;
            capture_row2 <= 4'd0;
            capture_row3_history <= 1'b0;
            reference_row0 <= 3'd0;
            reference_row1 <= 3'd0;
            reference_row2_history <= 1'b0;
        end else begin
            if (start_taken) begin
                capture_written <= capture_next;
                reference_written <= reference_next;
            end

            if (front_start) begin
                front_row <= row_number + 2'd1;
                capture_row2 <= capture_written;
                capture_row1 <= (row_number == 2'd0) ? capture_written : capture_before;
                capture_row0 <= (row_number == 2'd0) ? capture_written : (row_number == 2'd1) ? capture_before : capture_before2;
                capture_row3_history <= internal_first;
                reference_row1 <= reference_written;
                reference_row0 <= (row_number == 2'd0) ? reference_written : reference_before;
                reference_row2_history <= internal_first;
            end
        end
    end

    // Take the pending settings at each row start
    // The output row uses the settings of its own reference row, which move to the previous set when the next row starts.
    always @(posedge clk) begin
        if (~rst_n) begin
            current_x <= 7'd0;
            current_y <= 6'd32;
            current_table <= 1'b0;
            current_valid <= 1'b0;
            previous_x <= 7'd0;
            previous_y <= 6'd32;
            previous_table <= 1'b0;
            previous_valid <= 1'b0;
        end else begin
            if (front_start) begin
                previous_x <= current_x;
                previous_y <= current_y;
                previous_table <= current_table;
                previous_valid <= current_valid;
            end

            if (start_taken) begin
                current_x <= pending_x;
                current_y <= pending_y;
                current_table <= pending_table;
                current_valid <= pending_valid;
            end
        end
    end

    assign active_table = current_table;

    // Find protocol errors
    wire       expected_user = start_beat & first_type;
    wire       capture_framing = ~capt_valid_s1 | ~capr_valid_s1
                               | (capt_last_s1 != ref_last_s1) | (capr_last_s1 != ref_last_s1)
                               | (capt_user_s1 != expected_user) | (capr_user_s1 != expected_user);
    wire       capture_idle = ~capt_valid_s1 & ~capr_valid_s1;
    wire       stream_mismatch = beats_enabled & (pixel_beat ? capture_framing : ~capture_idle);
    wire       row_gap = row_open & ~pixel_beat;
    wire       wrong_start = start_beat & beats_enabled & (first_type ? swath_open : ~swath_open);
    wire       wrong_length = beat_taken & (early_last | (final_beat & ~ref_last_s1));
    wire [2:0] found = {wrong_start | wrong_length, row_gap, stream_mismatch};

    // Keep the error bits until a clear
    always @(posedge clk) begin
        if (~rst_n) begin
            errors <= 3'd0;
        end else begin
            errors <= (clear_errors ? 3'd0 : errors) | found;
        end
    end

    // Carry the slot down the pipeline
    // Each beat takes its own row's settings along, so every stage uses the setting of the beat it holds.
    always @(posedge clk) begin
        if (~pipe_rst_n) begin
            slot_valid_s2 <= 1'b0;
            slot_valid_s3 <= 1'b0;
            first_s2 <= 1'b0;
            first_s3 <= 1'b0;
            last_s3 <= 1'b0;
            store_first_s3 <= 4'd0;
            store_last_s3 <= 4'd0;
            x_s2 <= 7'd0;
            y_s2 <= 6'd0;
            shift_xi_s3 <= 3'd0;
            shift_yi_s3 <= 2'd0;
            fx_s3 <= 4'd0;
            fx_s4 <= 4'd0;
            fx_west_s5 <= 4'd0;
            fx_east_s5 <= 4'd0;
            fy_s3 <= 4'd0;
            fy_s4 <= 4'd0;
            fy_s5 <= 4'd0;
            fy_west_s6 <= 4'd0;
            fy_east_s6 <= 4'd0;
            table_s2 <= 1'b0;
            table_s3 <= 1'b0;
            table_s4 <= 1'b0;
            table_s5 <= 1'b0;
            table_s6 <= 1'b0;
            enable_pipe <= 7'd0;
            flag_enable_west_s9 <= 1'b0;
            flag_enable_east_s9 <= 1'b0;
            valid_pipe <= 9'd0;
            last_pipe <= 9'd0;
            user_pipe <= 9'd0;
            lane_enable <= 1'b0;
            flag_valid <= 1'b0;
            flag_last <= 1'b0;
            flag_user <= 1'b0;
        end else begin
            slot_valid_s2 <= slot_valid;
            slot_valid_s3 <= slot_valid_s2;

            first_s2 <= out_first;
            first_s3 <= first_s2;
            last_s3 <= last_pipe[2];
            store_first_s3 <= {4{first_s2}};
            store_last_s3 <= {4{last_pipe[2]}};

            x_s2 <= previous_x;
            y_s2 <= previous_y;
            shift_xi_s3 <= x_s2[6:4];
            shift_yi_s3 <= y_s2[5:4];
            fx_s3 <= x_s2[3:0];
            fx_s4 <= fx_s3;
            fx_west_s5 <= fx_s4;
            fx_east_s5 <= fx_s4;
            fy_s3 <= y_s2[3:0];
            fy_s4 <= fy_s3;
            fy_s5 <= fy_s4;
            fy_west_s6 <= fy_s5;
            fy_east_s6 <= fy_s5;

            table_s2 <= previous_table;
            table_s3 <= table_s2;
            table_s4 <= table_s3;
            table_s5 <= table_s4;
            table_s6 <= table_s5;

            enable_pipe <= {enable_pipe[7:2], previous_valid};
            flag_enable_west_s9 <= enable_pipe[8];
            flag_enable_east_s9 <= enable_pipe[8];

            valid_pipe <= {valid_pipe[9:2], out_slot};
            last_pipe <= {last_pipe[9:2], after_slot};
            user_pipe <= {user_pipe[9:2], out_user};

            lane_enable <= |valid_pipe[9:2];

            flag_valid <= valid_pipe[10];
            flag_last <= last_pipe[10];
            flag_user <= user_pipe[10];
        end
    end

endmodule
