// ---------------------------------------------------------------------------
// gadulka_cse.v : cell-sort and migration engine top
// ---------------------------------------------------------------------------

module gadulka_cse #(
    parameter NUM_CELLS = 112
) (
    // clocks, reset and scan
    input  wire         clk,
    input  wire         rst_n,
    input  wire         fclk,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out,

    // integrator input
    input  wire         in_valid,
    output wire         in_ready,
    input  wire [255:0] in_data,
    input  wire [1:0]   in_keep,
    input  wire         in_last,

    // force pipeline output
    output wire         fp_valid,
    input  wire         fp_ready,
    output wire [255:0] fp_data,
    output wire [1:0]   fp_keep,
    output wire [1:0]   fp_first,
    output wire [15:0]  fp_cell,
    output wire         fp_last,

    // migration egress
    output wire         eg_valid,
    input  wire         eg_ready,
    output wire [127:0] eg_data,
    output wire [2:0]   eg_face,

    // AHB-Lite slave
    input  wire         hresetn,
    input  wire         hsel,
    input  wire [11:0]  haddr,
    input  wire [1:0]   htrans,
    input  wire         hwrite,
    input  wire [2:0]   hsize,
    input  wire [31:0]  hwdata,
    input  wire         hready,
    output wire         hreadyout,
    output wire         hresp,
    output wire [31:0]  hrdata
);

    // Scan chains are stitched in the netlist.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] scan_unused = scan_in;
    /* verilator lint_on UNUSEDSIGNAL */
    assign scan_out = 16'b0;

    // -----------------------------------------------------------------------
    // Core reset tree
    // -----------------------------------------------------------------------

    wire      reset_sync_n;
    wire      reset_early = ~reset_sync_n;
    reg [3:0] reset_tree;

    cse_sync u_reset_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (reset_sync_n)
    );

    always @(posedge clk) begin
        reset_tree <= {4{reset_early}};
    end

    wire reset_control = reset_tree[0];
    wire reset_front = reset_tree[1];
    wire reset_back = reset_tree[2];
    wire reset_egress = reset_tree[3];

    // -----------------------------------------------------------------------
    // Input register
    // -----------------------------------------------------------------------

    reg  [255:0] in_data_q;
    reg  [1:0]   in_keep_q;
    reg          in_transfer_q;
    wire         input_clk;

    cse_clock_gate input_gate (
        .clk         (clk),
        .enable      (in_ready),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always @(posedge input_clk) begin
        in_data_q <= in_data;
        in_keep_q <= in_keep;
    end

    always @(posedge clk) begin
        if (reset_front) begin
            in_transfer_q <= 1'b0;
        end else begin
            in_transfer_q <= in_valid & in_ready;
        end
    end

    // -----------------------------------------------------------------------
    // Quantizer lanes
    // -----------------------------------------------------------------------

    wire         cfg_valid;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [203:0] cfg_set;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [15:0]  cfg_commit_id;
    wire         cfg_load;
    wire [1:0]   select_intake;
    wire         intake_mode;
    wire         hold;
    wire         consume;
    wire         consume_second;
    wire [511:0] staged_data;
    wire [1:0]   select_lower;
    wire [1:0]   select_upper;
    wire [1:0]   lane_valid;
    wire [127:0] lane0_record;
    wire [127:0] lane1_record;
    wire [7:0]   lane0_key;
    wire [7:0]   lane1_key;
    wire [1:0]   lane_depart;
    wire [2:0]   lane0_face;
    wire [2:0]   lane1_face;

    // In scatter the lanes recompute the keys of staged records, because a
    // staging word holds the record alone.
    cse_quantizer #(
        .NUM_CELLS (NUM_CELLS)
    ) u_quant0 (
        .clk           (clk),
        .reset         (reset_front),
        .test_enable   (scan_en),
        .hold          (hold),
        .cfg_load      (cfg_load),
        .cfg_origin    (cfg_set[59:0]),
        .cfg_length    (cfg_set[119:60]),
        .cfg_recip     (cfg_set[191:120]),
        .in_valid      ((in_transfer_q & in_keep_q[0]) | consume),
        .select_intake (select_intake[0]),
        .select_lower  (select_lower[0]),
        .select_upper  (select_upper[0]),
        .intake_record (in_data_q[127:0]),
        .lower_record  (staged_data[127:0]),
        .upper_record  (staged_data[383:256]),
        .out_valid     (lane_valid[0]),
        .out_record    (lane0_record),
        .out_key       (lane0_key),
        .out_depart    (lane_depart[0]),
        .out_face      (lane0_face)
    );

    cse_quantizer #(
        .NUM_CELLS (NUM_CELLS)
    ) u_quant1 (
        .clk           (clk),
        .reset         (reset_front),
        .test_enable   (scan_en),
        .hold          (hold),
        .cfg_load      (cfg_load),
        .cfg_origin    (cfg_set[59:0]),
        .cfg_length    (cfg_set[119:60]),
        .cfg_recip     (cfg_set[191:120]),
        .in_valid      ((in_transfer_q & in_keep_q[1]) | (consume & consume_second)),
        .select_intake (select_intake[1]),
        .select_lower  (select_lower[1]),
        .select_upper  (select_upper[1]),
        .intake_record (in_data_q[255:128]),
        .lower_record  (staged_data[255:128]),
        .upper_record  (staged_data[511:384]),
        .out_valid     (lane_valid[1]),
        .out_record    (lane1_record),
        .out_key       (lane1_key),
        .out_depart    (lane_depart[1]),
        .out_face      (lane1_face)
    );

    // -----------------------------------------------------------------------
    // Sequencer
    // -----------------------------------------------------------------------

    wire         space_ok;
    wire [1:0]   update_valid;
    wire [1:0]   class_valid;
    wire         class_last;
    wire [10:0]  resident_count;
    wire         prefix_start;
    wire         prefix_done;
    wire         prefix_tail;
    wire         writes_done;
    wire         counts_final;
    wire         drain_go;
    wire         last_transfer;
    wire [1:0]   clear;
    wire         step_done;
    wire [15:0]  step_commit_id;
    wire [10:0]  step_residents;
    wire [11:0]  step_departures;
    wire         step_overflow;
    wire [15:0]  step_dropped;

    cse_sequencer u_seq (
        .clk             (clk),
        .reset           (reset_control),
        .reset_early     (reset_early),
        .test_enable     (scan_en),
        .in_valid        (in_valid),
        .in_last         (in_last),
        .in_ready        (in_ready),
        .space_ok        (space_ok),
        .cfg_valid       (cfg_valid),
        .cfg_commit_id   (cfg_commit_id),
        .cfg_load        (cfg_load),
        .lane_valid      (lane_valid),
        .lane_depart     (lane_depart),
        .update_valid    (update_valid),
        .class_valid     (class_valid),
        .class_last      (class_last),
        .resident_count  (resident_count),
        .intake_mode     (intake_mode),
        .select_intake   (select_intake),
        .prefix_start    (prefix_start),
        .prefix_done     (prefix_done),
        .writes_done     (writes_done),
        .drain_go        (drain_go),
        .last_transfer   (last_transfer),
        .clear           (clear),
        .step_done       (step_done),
        .step_commit_id  (step_commit_id),
        .step_residents  (step_residents),
        .step_departures (step_departures),
        .step_overflow   (step_overflow),
        .step_dropped    (step_dropped)
    );

    // -----------------------------------------------------------------------
    // Counter file and prefix sum
    // -----------------------------------------------------------------------

    wire [NUM_CELLS/2-1:0] prefix_read_pair;
    wire [NUM_CELLS/2-1:0] prefix_write_pair;
    wire [10:0]            prefix_even_value;
    wire [10:0]            prefix_odd_value;
    wire [NUM_CELLS-1:0]   cell_select;
    wire [NUM_CELLS-1:0]   cell_select_next;
    wire [10:0]            read0;
    wire [10:0]            read1;
    wire                   same_cell;
    wire [NUM_CELLS-1:0]   occupied;

    cse_counter_file #(
        .NUM_CELLS (NUM_CELLS)
    ) u_counters (
        .clk               (clk),
        .reset             (reset_front),
        .clear             (clear[0]),
        .hold              (hold),
        .test_enable       (scan_en),
        .update_valid      (update_valid),
        .update_key0       (lane0_key),
        .update_key1       (lane1_key),
        .prefix_read_pair  (prefix_read_pair),
        .prefix_write_pair (prefix_write_pair),
        .prefix_even_value (prefix_even_value),
        .prefix_odd_value  (prefix_odd_value),
        .drain_select      (cell_select),
        .drain_select_next (cell_select_next),
        .read0             (read0),
        .read1             (read1),
        .same_cell         (same_cell),
        .occupied          (occupied)
    );

    cse_prefix_sum #(
        .NUM_CELLS (NUM_CELLS)
    ) u_prefix (
        .clk        (clk),
        .reset      (reset_back),
        .start      (prefix_start),
        .read_even  (read0),
        .read_odd   (read1),
        .read_pair  (prefix_read_pair),
        .write_pair (prefix_write_pair),
        .even_value (prefix_even_value),
        .odd_value  (prefix_odd_value),
        .tail       (prefix_tail),
        .done       (prefix_done)
    );

    // -----------------------------------------------------------------------
    // Staging store and scatter
    // -----------------------------------------------------------------------

    wire [127:0] slot_even;
    wire [127:0] slot_odd;
    wire [1:0]   slot_valid;
    wire         read_issue;
    wire [8:0]   read_pair;
    wire         read_second;
    wire         staging_reads_left;
    wire [3:0]   write_enable;
    wire [31:0]  write_address;
    wire [511:0] write_data;

    cse_stage_store u_stage (
        .clk          (clk),
        .reset        (reset_back),
        .test_enable  (scan_en),
        .hold         (hold),
        .intake_mode  (intake_mode),
        .lane0_record (lane0_record),
        .lane1_record (lane1_record),
        .lane_valid   (update_valid),
        .base_index   (resident_count[9:0]),
        .even_record  (slot_even),
        .odd_record   (slot_odd),
        .slot_valid   (slot_valid),
        .read_issue   (read_issue),
        .read_pair    (read_pair),
        .read_second  (read_second),
        .reads_left   (staging_reads_left),
        .read_data    (staged_data)
    );

    cse_scatter u_scatter (
        .clk            (clk),
        .reset          (reset_back),
        .clear          (clear[1]),
        .test_enable    (scan_en),
        .start          (prefix_tail),
        .resident_count (resident_count),
        .read_issue     (read_issue),
        .read_pair      (read_pair),
        .read_second    (read_second),
        .reads_left     (staging_reads_left),
        .consume        (consume),
        .consume_second (consume_second),
        .select_lower   (select_lower),
        .select_upper   (select_upper),
        .even_record    (slot_even),
        .odd_record     (slot_odd),
        .slot_valid     (slot_valid),
        .read0          (read0[9:0]),
        .read1          (read1[9:0]),
        .same_cell      (same_cell),
        .hold           (hold),
        .write_enable   (write_enable),
        .write_address  (write_address),
        .write_data     (write_data),
        .counts_final   (counts_final),
        .writes_done    (writes_done)
    );

    // -----------------------------------------------------------------------
    // Sorted store and drain
    // -----------------------------------------------------------------------

    wire [3:0]   read_enable;
    wire         sorted_reads_left;
    wire [7:0]   read_address;
    wire [511:0] read_data;

    cse_sorted_store u_sorted (
        .clk           (clk),
        .test_enable   (scan_en),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .read_enable   (read_enable),
        .reads_left    (sorted_reads_left),
        .read_address  (read_address),
        .read_data     (read_data)
    );

    cse_drain #(
        .NUM_CELLS (NUM_CELLS)
    ) u_drain (
        .clk              (clk),
        .reset            (reset_back),
        .valid_reset      (reset_early | reset_back),
        .clear            (clear[1]),
        .test_enable      (scan_en),
        .load             (prefix_done),
        .occupied         (occupied),
        .counts_final     (counts_final),
        .go               (drain_go),
        .record_count     (resident_count),
        .cell_select      (cell_select),
        .cell_end         (read0),
        .cell_select_next (cell_select_next),
        .cell_end_next    (read1),
        .read_enable      (read_enable),
        .reads_left       (sorted_reads_left),
        .read_address     (read_address),
        .read_data        (read_data),
        .fp_valid         (fp_valid),
        .fp_ready         (fp_ready),
        .fp_data          (fp_data),
        .fp_keep          (fp_keep),
        .fp_first         (fp_first),
        .fp_cell          (fp_cell),
        .fp_last          (fp_last),
        .last_transfer    (last_transfer)
    );

    // -----------------------------------------------------------------------
    // Migration
    // -----------------------------------------------------------------------

    // The migration unit is reset from the synchronizer, so that eg_valid
    // falls in the cycle in which the rest of the core enters reset, and
    // held in reset with the units that feed it, since a synchronizer
    // output of one cycle would otherwise release it a cycle before them.
    cse_migrate u_migrate (
        .clk         (clk),
        .core_reset  (reset_early | reset_egress),
        .test_enable (scan_en),
        .accept_keep (in_keep & {2{in_valid & in_ready}}),
        .class_valid (class_valid),
        .dep_valid   (class_valid & lane_depart),
        .dep_face    ({lane1_face, lane0_face}),
        .dep_data    ({lane1_record, lane0_record}),
        .dep_last    (class_last),
        .space_ok    (space_ok),
        .eg_valid    (eg_valid),
        .eg_ready    (eg_ready),
        .eg_data     (eg_data),
        .eg_face     (eg_face)
    );

    // -----------------------------------------------------------------------
    // Registers and clock crossing
    // -----------------------------------------------------------------------

    wire         commit;
    wire [203:0] working;
    wire         link_busy;
    wire         link_held;
    wire [15:0]  commit_count;
    wire         status_take;
    wire [72:0]  status_bundle;

    cse_ahb_regs #(
        .NUM_CELLS (NUM_CELLS)
    ) u_regs (
        .fclk          (fclk),
        .hresetn       (hresetn),
        .hsel          (hsel),
        .haddr         (haddr),
        .htrans        (htrans),
        .hwrite        (hwrite),
        .hsize         (hsize),
        .hwdata        (hwdata),
        .hready        (hready),
        .hreadyout     (hreadyout),
        .hresp         (hresp),
        .hrdata        (hrdata),
        .commit        (commit),
        .working       (working),
        .busy          (link_busy),
        .held          (link_held),
        .commit_count  (commit_count),
        .status_take   (status_take),
        .status_bundle (status_bundle)
    );

    cse_cdc u_cdc (
        .fclk            (fclk),
        .hresetn         (hresetn),
        .commit          (commit),
        .working         (working),
        .busy            (link_busy),
        .held            (link_held),
        .commit_count    (commit_count),
        .status_take     (status_take),
        .status_bundle   (status_bundle),
        .clk             (clk),
        .core_reset      (reset_egress),
        .test_enable     (scan_en),
        .cfg_valid       (cfg_valid),
        .cfg_set         (cfg_set),
        .cfg_commit_id   (cfg_commit_id),
        .step_done       (step_done),
        .step_commit_id  (step_commit_id),
        .step_residents  (step_residents),
        .step_departures (step_departures),
        .step_overflow   (step_overflow),
        .step_dropped    (step_dropped)
    );

endmodule
