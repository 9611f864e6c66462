// -----------------------------------------------------------------------------
// four_state_tb.v
// Known outputs after minimum-length resets, all users disabled
// -----------------------------------------------------------------------------

`timescale 1ps/1ps

// Reset pins fall together and rise after their minimum lengths. Outputs of a
// domain are judged from its fourth own rising edge after the fall, the bound
// by which a domain enters its reset state, and it stays in reset until two
// of its edges after the rise.
`define RESET_FALL_PS   20300
`define AXIS_RESET_PS   26700
`define CORE_RESET_PS   40000
`define RING_RESET_PS   40000
`define REACT_EDGES     4
`define END_PS          600000

// Users per slice of the netlists under test, as in flm_pkg
`ifndef FLM_USERS_PER_SLICE
`define FLM_USERS_PER_SLICE 2
`endif

// Pass and failure counts of one check, printed at the end
`define CHECK(name, condition, value) \
    begin \
        name``_samples = name``_samples + 1; \
        if (!(condition)) begin \
            if (name``_failures == 0) \
                $display("first failure of %s at %0d ps: %h", `"name`", $time, value); \
            name``_failures = name``_failures + 1; \
        end \
    end

`define REPORT(name) \
    $display("CHECK %s %0d samples %0d failures", `"name`", name``_samples, name``_failures)

`define COUNTERS(name) integer name``_samples = 0; integer name``_failures = 0;

// -----------------------------------------------------------------------------
// Top level
// -----------------------------------------------------------------------------

module four_state_top_tb;

    reg clk_core = 1'b0;
    reg clk_axis = 1'b0;
    reg clk_ring = 1'b0;
    reg rst_core_n = 1'b1;
    reg rst_axis_n = 1'b1;
    reg rst_ring_n = 1'b1;

    // Asynchronous clocks at their functional periods, each with its own phase
    initial begin
        #100;
        forever #434 clk_core = ~clk_core;
    end
    initial begin
        #370;
        forever #833 clk_axis = ~clk_axis;
    end
    initial begin
        #2900;
        forever #5000 clk_ring = ~clk_ring;
    end

    reg         epoch_strobe = 1'b0;
    reg         ring_in_valid = 1'b0;
    reg  [47:0] ring_in_data = 48'd0;
    wire        s_axis_tready;
    wire [15:0] dac_i;
    wire [15:0] dac_q;
    wire        dac_valid;
    wire        ring_out_valid;
    wire [47:0] ring_out_data;
    wire [10:0] scan_out;

    jishui_flm dut (
        .clk_core       (clk_core),
        .clk_axis       (clk_axis),
        .clk_ring       (clk_ring),
        .rst_core_n     (rst_core_n),
        .rst_axis_n     (rst_axis_n),
        .rst_ring_n     (rst_ring_n),
        .s_axis_tdata   (64'd0),
        .s_axis_tvalid  (1'b0),
        .s_axis_tready  (s_axis_tready),
        .s_axis_tlast   (1'b0),
        .s_axis_tdest   (4'd0),
        .s_axis_tuser   (1'b0),
        .dac_i          (dac_i),
        .dac_q          (dac_q),
        .dac_valid      (dac_valid),
        .epoch_strobe   (epoch_strobe),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (11'd0),
        .scan_out       (scan_out)
    );

    // Resets
    initial begin
        #(`RESET_FALL_PS);
        rst_core_n = 1'b0;
        rst_axis_n = 1'b0;
        rst_ring_n = 1'b0;
        fork
            #(`AXIS_RESET_PS) rst_axis_n = 1'b1;
            #(`CORE_RESET_PS) rst_core_n = 1'b1;
            #(`RING_RESET_PS) rst_ring_n = 1'b1;
        join
    end

    // Rising edges of each clock since the pins fell and since they rose
    integer core_edges = 0;
    integer axis_edges = 0;
    integer ring_edges = 0;
    integer core_edges_after = 0;
    integer axis_edges_after = 0;
    integer ring_edges_after = 0;
    reg     fallen = 1'b0;

    initial begin
        #(`RESET_FALL_PS);
        fallen = 1'b1;
    end

    always @(posedge clk_core) if (fallen) core_edges <= core_edges + 1;
    always @(posedge clk_axis) if (fallen) axis_edges <= axis_edges + 1;
    always @(posedge clk_ring) if (fallen) ring_edges <= ring_edges + 1;
    always @(posedge clk_core) if (rst_core_n && fallen) core_edges_after <= core_edges_after + 1;
    always @(posedge clk_axis) if (rst_core_n && rst_axis_n && fallen) axis_edges_after <= axis_edges_after + 1;
    always @(posedge clk_ring) if (rst_ring_n && fallen) ring_edges_after <= ring_edges_after + 1;

    // Two strobes with every user disabled, 64 core clocks or more apart
    initial begin
        #150000;
        @(negedge clk_core) epoch_strobe = 1'b1;
        @(negedge clk_core) epoch_strobe = 1'b0;
        #100000;
        @(negedge clk_core) epoch_strobe = 1'b1;
        @(negedge clk_core) epoch_strobe = 1'b0;
    end

    // Reads of every register, once before and once after the strobes
    localparam [5:0] RING_NODE = 6'h01;
    integer requests = 0;
    integer pass;
    integer address;

    initial begin
        #100000;
        for (pass = 0; pass < 2; pass = pass + 1) begin
            for (address = 0; address <= 8; address = address + 1) begin
                @(negedge clk_ring);
                ring_in_valid = 1'b1;
                ring_in_data  = {2'd0, RING_NODE, address[7:0], 32'd0};
                requests      = requests + 1;
            end
            @(negedge clk_ring);
            ring_in_valid = 1'b0;
            ring_in_data  = 48'd0;
            #250000;
        end
    end

    // Checks, each on its own clock's falling edge
    `COUNTERS(dac_known)
    `COUNTERS(dac_zero)
    `COUNTERS(dac_valid_low_in_reset)
    `COUNTERS(dac_valid_high_after_reset)
    `COUNTERS(s_axis_tready_known)
    `COUNTERS(s_axis_tready_low_in_reset)
    `COUNTERS(s_axis_tready_high_after_reset)
    `COUNTERS(ring_out_valid_known)
    `COUNTERS(ring_out_valid_low_in_reset)
    `COUNTERS(ring_out_data_known)
    `COUNTERS(ring_responses)
    integer responses = 0;
    integer identities = 0;

    always @(negedge clk_core) begin
        if (core_edges >= `REACT_EDGES) begin
            `CHECK(dac_known, ^{dac_i, dac_q, dac_valid} !== 1'bx, {dac_valid, dac_i, dac_q})
            `CHECK(dac_zero, dac_i === 16'd0 && dac_q === 16'd0, {dac_i, dac_q})
            if (core_edges_after < 2)
                `CHECK(dac_valid_low_in_reset, dac_valid === 1'b0, dac_valid)
            if (core_edges_after >= `REACT_EDGES)
                `CHECK(dac_valid_high_after_reset, dac_valid === 1'b1, dac_valid)
        end
    end

    always @(negedge clk_axis) begin
        if (axis_edges >= `REACT_EDGES) begin
            `CHECK(s_axis_tready_known, s_axis_tready !== 1'bx && s_axis_tready !== 1'bz, s_axis_tready)
            if (axis_edges_after < 2)
                `CHECK(s_axis_tready_low_in_reset, s_axis_tready === 1'b0, s_axis_tready)
            if (axis_edges_after >= `REACT_EDGES)
                `CHECK(s_axis_tready_high_after_reset, s_axis_tready === 1'b1, s_axis_tready)
        end
    end

    always @(negedge clk_ring) begin
        if (ring_edges >= `REACT_EDGES) begin
            `CHECK(ring_out_valid_known, ring_out_valid !== 1'bx && ring_out_valid !== 1'bz, ring_out_valid)
            if (ring_edges_after < 2)
                `CHECK(ring_out_valid_low_in_reset, ring_out_valid === 1'b0, ring_out_valid)
            if (ring_out_valid === 1'b1) begin
                `CHECK(ring_out_data_known, ^ring_out_data !== 1'bx, ring_out_data)
                responses = responses + 1;
                if (ring_out_data === {2'd2, RING_NODE, 8'h00, 32'h464C_4D01})
                    identities = identities + 1;
            end
        end
    end

    initial begin
        #(`END_PS);
        `CHECK(ring_responses, responses == requests && identities == 2, {responses[15:0], identities[15:0]})
        `REPORT(dac_known);
        `REPORT(dac_zero);
        `REPORT(dac_valid_low_in_reset);
        `REPORT(dac_valid_high_after_reset);
        `REPORT(s_axis_tready_known);
        `REPORT(s_axis_tready_low_in_reset);
        `REPORT(s_axis_tready_high_after_reset);
        `REPORT(ring_out_valid_known);
        `REPORT(ring_out_valid_low_in_reset);
        `REPORT(ring_out_data_known);
        `REPORT(ring_responses);
        $display("responses %0d of %0d requests, %0d identities", responses, requests, identities);
        $display("DONE");
        $finish;
    end

endmodule

// -----------------------------------------------------------------------------
// Slice
// -----------------------------------------------------------------------------

module four_state_slice_tb;

    reg clk_core = 1'b0;
    reg clk_axis = 1'b0;
    reg rst_core_n = 1'b1;
    reg rst_axis_n = 1'b1;

    initial begin
        #100;
        forever #434 clk_core = ~clk_core;
    end
    initial begin
        #370;
        forever #833 clk_axis = ~clk_axis;
    end

    // Lanes of the slice as it is hardened at this size
    localparam LANES     = `FLM_USERS_PER_SLICE;
    localparam LANE_BITS = $clog2(LANES);

    reg                  epoch_swap = 1'b0;
    wire [16*LANES-1:0]  lane_out_i;
    wire [16*LANES-1:0]  lane_out_q;
    wire [LANES-1:0]     status_underrun;
    wire [LANES-1:0]     status_overrun;
    wire [1:0]           scan_out;

    flm_slice dut (
        .clk_core        (clk_core),
        .clk_axis        (clk_axis),
        .rst_core_n      (rst_core_n),
        .rst_axis_n      (rst_axis_n),
        .chip_wr_valid   (1'b0),
        .chip_wr_lane    ({LANE_BITS{1'b0}}),
        .chip_wr_data    (64'd0),
        .seg_wr_valid    (1'b0),
        .seg_wr_lane     ({LANE_BITS{1'b0}}),
        .seg_wr_data     (114'd0),
        .epoch_swap      (epoch_swap),
        .lane_en         ({LANES{1'b0}}),
        .lane_out_i      (lane_out_i),
        .lane_out_q      (lane_out_q),
        .status_underrun (status_underrun),
        .status_overrun  (status_overrun),
        .scan_en         (1'b0),
        .scan_mode       (1'b0),
        .scan_in         (2'd0),
        .scan_out        (scan_out)
    );

    initial begin
        #(`RESET_FALL_PS);
        rst_core_n = 1'b0;
        rst_axis_n = 1'b0;
        fork
            #(`AXIS_RESET_PS) rst_axis_n = 1'b1;
            #(`CORE_RESET_PS) rst_core_n = 1'b1;
        join
    end

    integer core_edges = 0;
    reg     fallen = 1'b0;

    initial begin
        #(`RESET_FALL_PS);
        fallen = 1'b1;
    end

    always @(posedge clk_core) if (fallen) core_edges <= core_edges + 1;

    // Two swaps with every lane disabled and nothing staged
    initial begin
        #150000;
        @(negedge clk_core) epoch_swap = 1'b1;
        @(negedge clk_core) epoch_swap = 1'b0;
        #100000;
        @(negedge clk_core) epoch_swap = 1'b1;
        @(negedge clk_core) epoch_swap = 1'b0;
    end

    `COUNTERS(lane_out_known)
    `COUNTERS(lane_out_zero)
    `COUNTERS(status_known)

    always @(negedge clk_core) begin
        if (core_edges >= `REACT_EDGES) begin
            `CHECK(lane_out_known, ^{lane_out_i, lane_out_q} !== 1'bx, {lane_out_i, lane_out_q})
            `CHECK(lane_out_zero, lane_out_i === {16*LANES{1'b0}} && lane_out_q === {16*LANES{1'b0}}, {lane_out_i, lane_out_q})
            `CHECK(status_known, ^{status_underrun, status_overrun} !== 1'bx, {status_underrun, status_overrun})
        end
    end

    initial begin
        #(`END_PS);
        `REPORT(lane_out_known);
        `REPORT(lane_out_zero);
        `REPORT(status_known);
        $display("DONE");
        $finish;
    end

endmodule
