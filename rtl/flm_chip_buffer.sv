// -----------------------------------------------------------------------------
// flm_chip_buffer.sv
// Per-user chip SRAM, write count crossing and window check
// -----------------------------------------------------------------------------

module flm_chip_buffer (
    input  logic        clk_axis,
    input  logic        axis_reset,
    input  logic        write,
    input  logic [63:0] write_data,
    input  logic        clk_core,
    input  logic        core_reset,
    input  logic        axis_reset_core,
    input  logic        clk_lane,
    input  logic        lane_enable,
    input  logic        read_enable,
    input  logic [6:0]  read_address,
    output logic [63:0] read_data,
    input  logic [15:0] sample_index,
    input  logic        live,
    input  logic        load,
    output logic        sample_valid,
    output logic        underrun_event,
    output logic        overrun_event
);

    logic [13:0] write_count;
    logic [13:0] write_count_next;
    logic [13:0] write_count_gray;
    logic [13:0] count_gray_core;
    logic [13:0] count_binary;
    logic [13:0] written_count;
    logic [15:0] written_samples;
    logic [15:0] distance;
    logic        filled;
    logic        before_start;
    logic        too_close;
    logic        too_far;
    logic        too_close_s1;
    logic        too_far_s1;
    logic        judged_s1;
    logic        marked_s1;
    logic        load_s1;
    logic        window_ok;
    logic        entering_lost;
    logic        lost;

    // Write count and its Gray copy
    assign write_count_next = write_count + 14'd1;

    always_ff @(posedge clk_axis) begin
        if (axis_reset) begin
            write_count      <= '0;
            write_count_gray <= '0;
        end else if (write) begin
            write_count      <= write_count_next;
            write_count_gray <= write_count_next ^ (write_count_next >> 1);
        end
    end

    // Chip memory
    flm_sram_128x64 u_sram (
        .wr_clk  (clk_axis),
        .wr_en   (write),
        .wr_addr (write_count[6:0]),
        .wr_data (write_data),
        .rd_clk  (clk_lane),
        .rd_en   (read_enable),
        .rd_addr (read_address),
        .rd_data (read_data)
    );

    // Write count into the core domain
    flm_sync #(
        .WIDTH (14)
    ) u_count_sync (
        .clk (clk_core),
        .d   (write_count_gray),
        .q   (count_gray_core)
    );

    always_comb begin
        for (int bit_index = 0; bit_index < 14; bit_index++) begin
            count_binary[bit_index] = ^(count_gray_core >> bit_index);
        end
    end

    always_ff @(posedge clk_core) begin
        written_count <= count_binary;
    end

    // Buffer history
    // Until 128 chips have been written after an axis reset, no sample below
    // index 0 exists, so a window that starts at index 0 or lies past the
    // write count is out of range, whatever the modulo distance says. The flag
    // survives a core reset because the chips do.
    always_ff @(posedge clk_core) begin
        if (axis_reset_core) begin
            filled <= 1'b0;
        end else if (written_count[13:7] != 7'd0) begin
            filled <= 1'b1;
        end
    end

    // Window check, stage 1
    // Samples n-1 to n+2 are usable when 3 <= d <= 480, d the distance in
    // samples from the phase to the write count, taken modulo 2^16. A window
    // before the start is an underrun whatever d reads, so it is never also
    // too far.
    assign written_samples = {written_count, 2'b00};
    assign distance        = written_samples - sample_index;
    assign before_start    = !filled && ((sample_index == 16'd0) || (sample_index > written_samples));
    assign too_close       = distance[15] || (distance < 16'd3) || before_start;
    assign too_far         = !distance[15] && (distance > 16'd480) && !before_start;

    always_ff @(posedge clk_lane) begin
        too_close_s1 <= too_close;
        too_far_s1   <= too_far;
    end

    // The lost latch judges every sample of a live user, while the sample
    // marker also drops a sample whose lane was disabled in its check cycle.
    always_ff @(posedge clk_core) begin
        if (core_reset) begin
            judged_s1 <= 1'b0;
            load_s1   <= 1'b0;
        end else begin
            judged_s1 <= live;
            load_s1   <= load;
        end
    end

    always_ff @(posedge clk_lane) begin
        if (!lane_enable) begin
            marked_s1 <= 1'b0;
        end else begin
            marked_s1 <= live;
        end
    end

    // Lost latch, stage 2
    // The latch sits here with the check that sets it. It is cleared only by a
    // swap that loads a segment, and a user that is not live never enters it.
    assign window_ok     = !too_close_s1 && !too_far_s1;
    assign entering_lost = judged_s1 && !lost && !window_ok;
    assign sample_valid  = marked_s1 && !lost && window_ok;

    always_ff @(posedge clk_core) begin
        if (core_reset || load_s1) begin
            lost <= 1'b0;
        end else if (entering_lost) begin
            lost <= 1'b1;
        end
    end

    // Events on entering lost
    assign underrun_event = entering_lost && too_close_s1;
    assign overrun_event  = entering_lost && too_far_s1;

endmodule
