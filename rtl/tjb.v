// Track-jet builder top level: units, memories, resets and port arbitration.
module tjb #(
    parameter integer MAC_LANES = 22
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        trk_valid,
    input  wire        trk_first,
    input  wire        trk_last,
    input  wire [63:0] trk_data,
    output wire        jet_valid,
    output wire        jet_first,
    output wire        jet_last,
    output wire [63:0] jet_data,
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_in_valid,
    input  wire [47:0] ring_in_data,
    output wire        ring_out_valid,
    output wire [47:0] ring_out_data,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // LANE COUNT CHECK

    // The lockstep schedule closes only for 22 to 28 lanes, so any other
    // value instantiates a module that does not exist and elaboration stops.
    generate
        if (MAC_LANES < 22 || MAC_LANES > 28) begin : g_lanes_out_of_range
            tjb_mac_lanes_must_be_22_to_28 u_reject ();
        end
    endgenerate

    // SCAN PORTS

    // Chains are stitched in the layout, so the outputs stay low here.
    assign scan_out = 8'b0;

    // RESETS

    wire core_reset_n_sync;
    wire ring_reset_n_sync;

    tjb_sync u_core_reset_sync (
        .clk      (clk),
        .async_in (rst_n),
        .sync_out (core_reset_n_sync)
    );

    tjb_sync u_ring_reset_sync (
        .clk      (ring_clk),
        .async_in (ring_rst_n),
        .sync_out (ring_reset_n_sync)
    );

    reg rst_ingest;
    reg rst_frame;
    reg rst_graph;
    reg rst_mac_array;
    reg rst_aggregate;
    reg rst_union_find;
    reg rst_jet_build;
    reg rst_jet_sort;
    reg rst_config;
    reg rst_top;
    reg rst_ring;

    always @(posedge clk) begin
        rst_ingest     <= ~core_reset_n_sync;
        rst_frame      <= ~core_reset_n_sync;
        rst_graph      <= ~core_reset_n_sync;
        rst_mac_array  <= ~core_reset_n_sync;
        rst_aggregate  <= ~core_reset_n_sync;
        rst_union_find <= ~core_reset_n_sync;
        rst_jet_build  <= ~core_reset_n_sync;
        rst_jet_sort   <= ~core_reset_n_sync;
        rst_config     <= ~core_reset_n_sync;
        rst_top        <= ~core_reset_n_sync;
    end

    always @(posedge ring_clk) begin
        rst_ring <= ~ring_reset_n_sync;
    end

    // FRAME AND INGEST

    wire        in_valid;
    wire        in_first;
    wire [8:0]  win_count;
    wire        phased;
    wire        win_zero;
    wire        win_end;
    wire [1:0]  slot_w0;
    wire [1:0]  slot_w1;
    wire [1:0]  slot_w3;
    wire        event_w1;
    wire        event_w2;
    wire        event_w3;
    wire [5:0]  tracks_w1;
    wire [5:0]  tracks_w3;
    wire [5:0]  event_tracks;
    wire        tb_wr_en;
    wire [6:0]  tb_wr_addr;
    wire [63:0] tb_wr_data;
    wire [7:0]  err_missing_first;
    wire [7:0]  err_missing_last;
    wire [7:0]  err_extra_word;
    wire [7:0]  err_first_off_frame;
    wire [7:0]  err_valid_outside;

    tjb_ingest u_ingest (
        .clk                 (clk),
        .rst                 (rst_ingest),
        .trk_valid           (trk_valid),
        .trk_first           (trk_first),
        .trk_last            (trk_last),
        .trk_data            (trk_data),
        .in_valid            (in_valid),
        .in_first            (in_first),
        .phased              (phased),
        .win_zero            (win_zero),
        .win_end             (win_end),
        .slot_w0             (slot_w0),
        .tb_wr_en            (tb_wr_en),
        .tb_wr_addr          (tb_wr_addr),
        .tb_wr_data          (tb_wr_data),
        .event_tracks        (event_tracks),
        .err_missing_first   (err_missing_first),
        .err_missing_last    (err_missing_last),
        .err_extra_word      (err_extra_word),
        .err_first_off_frame (err_first_off_frame),
        .err_valid_outside   (err_valid_outside)
    );

    tjb_frame u_frame (
        .clk          (clk),
        .rst          (rst_frame),
        .in_valid     (in_valid),
        .in_first     (in_first),
        .event_tracks (event_tracks),
        .win_count    (win_count),
        .phased       (phased),
        .win_zero     (win_zero),
        .win_end      (win_end),
        .slot_w0      (slot_w0),
        .slot_w1      (slot_w1),
        .slot_w3      (slot_w3),
        .event_w1     (event_w1),
        .event_w2     (event_w2),
        .event_w3     (event_w3),
        .tracks_w1    (tracks_w1),
        .tracks_w3    (tracks_w3)
    );

    wire parity_w1 = slot_w1[0];

    // Until the first trk_first phases the counter, the scheduled units see a
    // count that matches no window cycle, so no job starts before phasing and
    // none runs on into the first window.
    wire [8:0] sched_count = phased ? win_count : 9'd511;

    // TRACK BUFFER

    wire        graph_tb_rd_en;
    wire [6:0]  graph_tb_rd_addr;
    wire        jet_tb_rd_en;
    wire [6:0]  jet_tb_rd_addr;
    wire [63:0] tb_rd_data;

    wire       tb_rd_en   = graph_tb_rd_en | jet_tb_rd_en;
    wire [6:0] tb_rd_addr = graph_tb_rd_en ? graph_tb_rd_addr : jet_tb_rd_addr;

    tjb_trk_buf u_trk_buf (
        .clk     (clk),
        .scan_en (scan_en),
        .rst_n   (rst_n),
        .wr_en   (tb_wr_en),
        .wr_addr (tb_wr_addr),
        .wr_data (tb_wr_data),
        .rd_en   (tb_rd_en),
        .rd_addr (tb_rd_addr),
        .rd_data (tb_rd_data)
    );

    // GRAPH BUILDER

    wire        cand_valid;
    wire [2:0]  cand_pass;
    wire [4:0]  cand_index;
    wire [63:0] cand_word;
    wire        graph_nl_wr_en;
    wire [4:0]  graph_nl_wr_addr;
    wire [45:0] graph_nl_wr_data;

    tjb_graph u_graph (
        .clk        (clk),
        .rst        (rst_graph),
        .scan_en    (scan_en),
        .win_count  (sched_count),
        .slot_w1    (slot_w1),
        .tracks_w1  (tracks_w1),
        .tb_rd_en   (graph_tb_rd_en),
        .tb_rd_addr (graph_tb_rd_addr),
        .tb_rd_data (tb_rd_data),
        .cand_valid (cand_valid),
        .cand_pass  (cand_pass),
        .cand_index (cand_index),
        .cand_word  (cand_word),
        .nl_wr_en   (graph_nl_wr_en),
        .nl_wr_addr (graph_nl_wr_addr),
        .nl_wr_data (graph_nl_wr_data)
    );

    // NEIGHBOUR LISTS

    // The RAM of the W1 event's parity serves the graph builder and the
    // neighbour sum, the other one the edge operand loader of the W2 event.
    wire        sum_nl_rd_en;
    wire [4:0]  sum_nl_rd_addr;
    wire        mac_nl_rd_en;
    wire [4:0]  mac_nl_rd_addr;
    wire [45:0] nl_rd_data0;
    wire [45:0] nl_rd_data1;

    wire       nl_w1_en   = graph_nl_wr_en | sum_nl_rd_en;
    wire [4:0] nl_w1_addr = graph_nl_wr_en ? graph_nl_wr_addr : sum_nl_rd_addr;

    tjb_nl_ram u_nl_ram0 (
        .clk     (clk),
        .scan_en (scan_en),
        .rst_n   (rst_n),
        .en      (parity_w1 ? mac_nl_rd_en : nl_w1_en),
        .we      (parity_w1 ? 1'b0 : graph_nl_wr_en),
        .addr    (parity_w1 ? mac_nl_rd_addr : nl_w1_addr),
        .wr_data (graph_nl_wr_data),
        .rd_data (nl_rd_data0)
    );

    tjb_nl_ram u_nl_ram1 (
        .clk     (clk),
        .scan_en (scan_en),
        .rst_n   (rst_n),
        .en      (parity_w1 ? nl_w1_en : mac_nl_rd_en),
        .we      (parity_w1 ? graph_nl_wr_en : 1'b0),
        .addr    (parity_w1 ? nl_w1_addr : mac_nl_rd_addr),
        .wr_data (graph_nl_wr_data),
        .rd_data (nl_rd_data1)
    );

    wire [45:0] sum_nl_rd_data = parity_w1 ? nl_rd_data1 : nl_rd_data0;
    wire [45:0] mac_nl_rd_data = parity_w1 ? nl_rd_data0 : nl_rd_data1;

    // MAC ARRAY AND NEIGHBOUR SUM

    wire [2:0]  set_w1;
    wire [2:0]  set_w2;
    wire        wt_rd_en;
    wire [6:0]  wt_rd_addr;
    wire [63:0] wt_rd_data;
    wire        emb_rd_en;
    wire [5:0]  emb_rd_addr;
    wire [63:0] emb_rd_data;
    wire        emb_wr_en;
    wire [5:0]  emb_wr_addr;
    wire [63:0] emb_wr_data;
    wire [3:0]  shift_sum;
    wire        edge_valid;
    wire [4:0]  edge_i;
    wire [4:0]  edge_j;

    wire [42*MAC_LANES-1:0] node_embedding;
    wire [1:0]              node_load;

    tjb_mac_array #(
        .MAC_LANES (MAC_LANES)
    ) u_mac_array (
        .clk         (clk),
        .rst         (rst_mac_array),
        .scan_en     (scan_en),
        .win_count   (sched_count),
        .event_w2    (event_w2),
        .set_w1      (set_w1),
        .set_w2      (set_w2),
        .parity_w1   (parity_w1),
        .cand_valid  (cand_valid),
        .cand_pass   (cand_pass),
        .cand_index  (cand_index),
        .cand_word   (cand_word),
        .wt_rd_en    (wt_rd_en),
        .wt_rd_addr  (wt_rd_addr),
        .wt_rd_data  (wt_rd_data),
        .emb_rd_en   (emb_rd_en),
        .emb_rd_addr (emb_rd_addr),
        .emb_rd_data (emb_rd_data),
        .nl_rd_en    (mac_nl_rd_en),
        .nl_rd_addr  (mac_nl_rd_addr),
        .nl_rd_data  (mac_nl_rd_data),
        .node_embedding (node_embedding),
        .node_load   (node_load),
        .shift_sum   (shift_sum),
        .edge_valid  (edge_valid),
        .edge_i      (edge_i),
        .edge_j      (edge_j)
    );

    tjb_aggregate #(
        .MAC_LANES (MAC_LANES)
    ) u_aggregate (
        .clk         (clk),
        .rst         (rst_aggregate),
        .scan_en     (scan_en),
        .win_count   (sched_count),
        .parity_w1   (parity_w1),
        .shift_sum   (shift_sum),
        .node_embedding (node_embedding),
        .node_load   (node_load),
        .nl_rd_en    (sum_nl_rd_en),
        .nl_rd_addr  (sum_nl_rd_addr),
        .nl_rd_data  (sum_nl_rd_data),
        .emb_wr_en   (emb_wr_en),
        .emb_wr_addr (emb_wr_addr),
        .emb_wr_data (emb_wr_data)
    );

    tjb_emb_ram u_emb_ram (
        .clk     (clk),
        .scan_en (scan_en),
        .rst_n   (rst_n),
        .wr_en   (emb_wr_en),
        .wr_addr (emb_wr_addr),
        .wr_data (emb_wr_data),
        .rd_en   (emb_rd_en),
        .rd_addr (emb_rd_addr),
        .rd_data (emb_rd_data)
    );

    // UNION-FIND AND JETS

    wire [159:0] labels;
    wire         edge_overflow;
    wire         late_merge;
    wire [5:0]   edge_peak;
    wire         jet_enable;

    tjb_union_find #(
        .MAC_LANES (MAC_LANES)
    ) u_union_find (
        .clk           (clk),
        .rst           (rst_union_find),
        .scan_en       (scan_en),
        .win_count     (sched_count),
        .edge_valid    (edge_valid),
        .edge_i        (edge_i),
        .edge_j        (edge_j),
        .labels        (labels),
        .edge_overflow (edge_overflow),
        .late_merge    (late_merge),
        .edge_peak     (edge_peak)
    );

    wire        sort_enable;
    wire        sort_clear;
    wire        cluster_valid;
    wire [51:0] cluster_word;

    tjb_jet_build u_jet_build (
        .clk        (clk),
        .rst        (rst_jet_build),
        .scan_en    (scan_en),
        .win_count  (sched_count),
        .slot_w3    (slot_w3),
        .tracks_w3  (tracks_w3),
        .labels     (labels),
        .tb_rd_en   (jet_tb_rd_en),
        .tb_rd_addr (jet_tb_rd_addr),
        .sort_enable   (sort_enable),
        .sort_clear    (sort_clear),
        .cluster_valid (cluster_valid),
        .cluster_word  (cluster_word),
        .tb_rd_data (tb_rd_data)
    );

    tjb_jet_sort u_jet_sort (
        .clk        (clk),
        .rst        (rst_jet_sort),
        .win_count  (sched_count),
        .event_w3   (event_w3),
        .jet_enable (jet_enable),
        .scan_en    (scan_en),
        .sort_enable   (sort_enable),
        .sort_clear    (sort_clear),
        .cluster_valid (cluster_valid),
        .cluster_word  (cluster_word),
        .jet_valid  (jet_valid),
        .jet_first  (jet_first),
        .jet_last   (jet_last),
        .jet_data   (jet_data)
    );

    // SCHEDULE CHECK

    // Two users of one port in one cycle cannot happen by the reservation
    // table; the sticky flag makes a breach visible on the ring.
    reg port_conflict;

    always @(posedge clk) begin
        if (rst_top) begin
            port_conflict <= 1'b0;
        end else if ((graph_tb_rd_en & jet_tb_rd_en) | (graph_nl_wr_en & sum_nl_rd_en)) begin
            port_conflict <= 1'b1;
        end
    end

    // SETTINGS TRANSFER

    wire        core_req;
    wire [55:0] status_data;
    wire        ring_ack;
    wire [3:0]  settings_data;

    tjb_config u_config (
        .clk                 (clk),
        .rst                 (rst_config),
        .win_count           (win_count),
        .win_end             (win_end),
        .event_w1            (event_w1),
        .event_w2            (event_w2),
        .event_w3            (event_w3),
        .err_missing_first   (err_missing_first),
        .err_missing_last    (err_missing_last),
        .err_extra_word      (err_extra_word),
        .err_first_off_frame (err_first_off_frame),
        .err_valid_outside   (err_valid_outside),
        .edge_overflow       (edge_overflow),
        .late_merge          (late_merge),
        .schedule_error      (port_conflict),
        .edge_peak           (edge_peak),
        .set_w1              (set_w1),
        .set_w2              (set_w2),
        .jet_enable          (jet_enable),
        .core_req            (core_req),
        .status_data         (status_data),
        .ring_ack            (ring_ack),
        .settings_data       (settings_data)
    );

    // REGISTER RING

    wire        wt_we;
    wire [6:0]  wt_waddr;
    wire [63:0] wt_wdata;

    tjb_ring u_ring (
        .ring_clk       (ring_clk),
        .rst            (rst_ring),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .core_req       (core_req),
        .status_data    (status_data),
        .ring_ack       (ring_ack),
        .settings_data  (settings_data),
        .wt_we          (wt_we),
        .wt_waddr       (wt_waddr),
        .wt_wdata       (wt_wdata)
    );

    tjb_wt_ram u_wt_ram (
        .ring_clk (ring_clk),
        .clk      (clk),
        .scan_en  (scan_en),
        .ring_rst_n (ring_rst_n),
        .wr_en    (wt_we),
        .wr_addr  (wt_waddr),
        .wr_data  (wt_wdata),
        .rd_en    (wt_rd_en),
        .rd_addr  (wt_rd_addr),
        .rd_data  (wt_rd_data)
    );

endmodule
