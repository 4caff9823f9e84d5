module spike_hub (
    input  wire         spike_clk,
    input  wire         fabric_clk,
    input  wire         spike_rst_n,
    input  wire         ahb_hresetn,
    input  wire [3:0]   cluster_id,
    input  wire         north_in_valid,
    input  wire         north_in_vc,
    input  wire [33:0]  north_in_flit,
    output wire [1:0]   north_in_credit,
    input  wire         east_in_valid,
    input  wire         east_in_vc,
    input  wire [33:0]  east_in_flit,
    output wire [1:0]   east_in_credit,
    input  wire         south_in_valid,
    input  wire         south_in_vc,
    input  wire [33:0]  south_in_flit,
    output wire [1:0]   south_in_credit,
    input  wire         west_in_valid,
    input  wire         west_in_vc,
    input  wire [33:0]  west_in_flit,
    output wire [1:0]   west_in_credit,
    output wire         north_out_valid,
    output wire         north_out_vc,
    output wire [33:0]  north_out_flit,
    input  wire [1:0]   north_out_credit,
    output wire         east_out_valid,
    output wire         east_out_vc,
    output wire [33:0]  east_out_flit,
    input  wire [1:0]   east_out_credit,
    output wire         south_out_valid,
    output wire         south_out_vc,
    output wire [33:0]  south_out_flit,
    input  wire [1:0]   south_out_credit,
    output wire         west_out_valid,
    output wire         west_out_vc,
    output wire [33:0]  west_out_flit,
    input  wire [1:0]   west_out_credit,
    input  wire         core0_spike_valid,
    input  wire [7:0]   core0_spike_neuron,
    input  wire [3:0]   core0_spike_timestep,
    output wire         core0_spike_ready,
    output wire         core0_axon_valid,
    output wire [11:0]  core0_axon_index,
    input  wire         core0_axon_ready,
    input  wire         core1_spike_valid,
    input  wire [7:0]   core1_spike_neuron,
    input  wire [3:0]   core1_spike_timestep,
    output wire         core1_spike_ready,
    output wire         core1_axon_valid,
    output wire [11:0]  core1_axon_index,
    input  wire         core1_axon_ready,
    input  wire         core2_spike_valid,
    input  wire [7:0]   core2_spike_neuron,
    input  wire [3:0]   core2_spike_timestep,
    output wire         core2_spike_ready,
    output wire         core2_axon_valid,
    output wire [11:0]  core2_axon_index,
    input  wire         core2_axon_ready,
    input  wire         core3_spike_valid,
    input  wire [7:0]   core3_spike_neuron,
    input  wire [3:0]   core3_spike_timestep,
    output wire         core3_spike_ready,
    output wire         core3_axon_valid,
    output wire [11:0]  core3_axon_index,
    input  wire         core3_axon_ready,
    input  wire         core4_spike_valid,
    input  wire [7:0]   core4_spike_neuron,
    input  wire [3:0]   core4_spike_timestep,
    output wire         core4_spike_ready,
    output wire         core4_axon_valid,
    output wire [11:0]  core4_axon_index,
    input  wire         core4_axon_ready,
    input  wire         core5_spike_valid,
    input  wire [7:0]   core5_spike_neuron,
    input  wire [3:0]   core5_spike_timestep,
    output wire         core5_spike_ready,
    output wire         core5_axon_valid,
    output wire [11:0]  core5_axon_index,
    input  wire         core5_axon_ready,
    input  wire         core6_spike_valid,
    input  wire [7:0]   core6_spike_neuron,
    input  wire [3:0]   core6_spike_timestep,
    output wire         core6_spike_ready,
    output wire         core6_axon_valid,
    output wire [11:0]  core6_axon_index,
    input  wire         core6_axon_ready,
    input  wire         core7_spike_valid,
    input  wire [7:0]   core7_spike_neuron,
    input  wire [3:0]   core7_spike_timestep,
    output wire         core7_spike_ready,
    output wire         core7_axon_valid,
    output wire [11:0]  core7_axon_index,
    input  wire         core7_axon_ready,
    input  wire         ahb_hsel,
    input  wire [16:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp,
    output wire [31:0]  ahb_hrdata,
    input  wire         scan_en,
    input  wire [36:0]  scan_in,
    output wire [36:0]  scan_out
);

// resets and static inputs
wire       rst_n;
wire       spike_active;
reg  [3:0] cluster_id_q;

reset_sync u_spike_reset_sync (
    .clk        (spike_clk),
    .reset_in_n (spike_rst_n),
    .reset_n    (rst_n)
);

always @(posedge spike_clk)
    cluster_id_q <= cluster_id;

// router, ports 0 north, 1 east, 2 south, 3 west, 4 local
wire [49:0]  head_port;
wire [9:0]   head_class;
wire [9:0]   pick;
wire [9:0]   pop;
wire [169:0] switch_flit;
wire [4:0]   switch_class;
wire [4:0]   route_drop;
wire [24:0]  select;
wire [4:0]   take;
wire [4:0]   take_class;
wire [4:0]   available0;
wire [4:0]   available1;
wire [4:0]   xbar_valid;
wire [4:0]   xbar_class;
wire [169:0] xbar_flit;
wire         local_in_valid;
wire         local_in_vc;
wire [33:0]  local_in_flit;
wire [1:0]   local_in_credit;
wire         local_out_valid;
wire [33:0]  local_out_flit;
wire         local_out_credit;

rtr_input #(
    .PORT (0)
) u_input_north (
    .clk          (spike_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .active       (spike_active),
    .cluster_id   (cluster_id_q),
    .in_valid     (north_in_valid),
    .in_vc        (north_in_vc),
    .in_flit      (north_in_flit),
    .in_credit    (north_in_credit),
    .head_port    (head_port[9:0]),
    .head_class   (head_class[1:0]),
    .pick         (pick[1:0]),
    .pop          (pop[1:0]),
    .switch_flit  (switch_flit[33:0]),
    .switch_class (switch_class[0]),
    .drop         (route_drop[0])
);

rtr_input #(
    .PORT (1)
) u_input_east (
    .clk          (spike_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .active       (spike_active),
    .cluster_id   (cluster_id_q),
    .in_valid     (east_in_valid),
    .in_vc        (east_in_vc),
    .in_flit      (east_in_flit),
    .in_credit    (east_in_credit),
    .head_port    (head_port[19:10]),
    .head_class   (head_class[3:2]),
    .pick         (pick[3:2]),
    .pop          (pop[3:2]),
    .switch_flit  (switch_flit[67:34]),
    .switch_class (switch_class[1]),
    .drop         (route_drop[1])
);

rtr_input #(
    .PORT (2)
) u_input_south (
    .clk          (spike_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .active       (spike_active),
    .cluster_id   (cluster_id_q),
    .in_valid     (south_in_valid),
    .in_vc        (south_in_vc),
    .in_flit      (south_in_flit),
    .in_credit    (south_in_credit),
    .head_port    (head_port[29:20]),
    .head_class   (head_class[5:4]),
    .pick         (pick[5:4]),
    .pop          (pop[5:4]),
    .switch_flit  (switch_flit[101:68]),
    .switch_class (switch_class[2]),
    .drop         (route_drop[2])
);

rtr_input #(
    .PORT (3)
) u_input_west (
    .clk          (spike_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .active       (spike_active),
    .cluster_id   (cluster_id_q),
    .in_valid     (west_in_valid),
    .in_vc        (west_in_vc),
    .in_flit      (west_in_flit),
    .in_credit    (west_in_credit),
    .head_port    (head_port[39:30]),
    .head_class   (head_class[7:6]),
    .pick         (pick[7:6]),
    .pop          (pop[7:6]),
    .switch_flit  (switch_flit[135:102]),
    .switch_class (switch_class[3]),
    .drop         (route_drop[3])
);

rtr_input #(
    .PORT (4)
) u_input_local (
    .clk          (spike_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .active       (spike_active),
    .cluster_id   (cluster_id_q),
    .in_valid     (local_in_valid),
    .in_vc        (local_in_vc),
    .in_flit      (local_in_flit),
    .in_credit    (local_in_credit),
    .head_port    (head_port[49:40]),
    .head_class   (head_class[9:8]),
    .pick         (pick[9:8]),
    .pop          (pop[9:8]),
    .switch_flit  (switch_flit[169:136]),
    .switch_class (switch_class[4]),
    .drop         (route_drop[4])
);

rtr_alloc u_alloc (
    .clk        (spike_clk),
    .rst_n      (rst_n),
    .head_port  (head_port),
    .head_class (head_class),
    .available0 (available0),
    .available1 (available1),
    .pick       (pick),
    .pop        (pop),
    .take       (take),
    .take_class (take_class),
    .select     (select)
);

rtr_xbar u_xbar (
    .select       (select),
    .switch_flit  (switch_flit),
    .switch_class (switch_class),
    .out_valid    (xbar_valid),
    .out_class    (xbar_class),
    .out_flit     (xbar_flit)
);

rtr_output #(
    .LOCAL (0)
) u_output_north (
    .clk        (spike_clk),
    .rst_n      (rst_n),
    .xbar_valid (xbar_valid[0]),
    .xbar_class (xbar_class[0]),
    .xbar_flit  (xbar_flit[33:0]),
    .take       (take[0]),
    .take_class (take_class[0]),
    .out_credit (north_out_credit),
    .out_valid  (north_out_valid),
    .out_vc     (north_out_vc),
    .out_flit   (north_out_flit),
    .available0 (available0[0]),
    .available1 (available1[0])
);

rtr_output #(
    .LOCAL (0)
) u_output_east (
    .clk        (spike_clk),
    .rst_n      (rst_n),
    .xbar_valid (xbar_valid[1]),
    .xbar_class (xbar_class[1]),
    .xbar_flit  (xbar_flit[67:34]),
    .take       (take[1]),
    .take_class (take_class[1]),
    .out_credit (east_out_credit),
    .out_valid  (east_out_valid),
    .out_vc     (east_out_vc),
    .out_flit   (east_out_flit),
    .available0 (available0[1]),
    .available1 (available1[1])
);

rtr_output #(
    .LOCAL (0)
) u_output_south (
    .clk        (spike_clk),
    .rst_n      (rst_n),
    .xbar_valid (xbar_valid[2]),
    .xbar_class (xbar_class[2]),
    .xbar_flit  (xbar_flit[101:68]),
    .take       (take[2]),
    .take_class (take_class[2]),
    .out_credit (south_out_credit),
    .out_valid  (south_out_valid),
    .out_vc     (south_out_vc),
    .out_flit   (south_out_flit),
    .available0 (available0[2]),
    .available1 (available1[2])
);

rtr_output #(
    .LOCAL (0)
) u_output_west (
    .clk        (spike_clk),
    .rst_n      (rst_n),
    .xbar_valid (xbar_valid[3]),
    .xbar_class (xbar_class[3]),
    .xbar_flit  (xbar_flit[135:102]),
    .take       (take[3]),
    .take_class (take_class[3]),
    .out_credit (west_out_credit),
    .out_valid  (west_out_valid),
    .out_vc     (west_out_vc),
    .out_flit   (west_out_flit),
    .available0 (available0[3]),
    .available1 (available1[3])
);

rtr_output #(
    .LOCAL (1)
) u_output_local (
    .clk        (spike_clk),
    .rst_n      (rst_n),
    .xbar_valid (xbar_valid[4]),
    .xbar_class (xbar_class[4]),
    .xbar_flit  (xbar_flit[169:136]),
    .take       (take[4]),
    .take_class (take_class[4]),
    .out_credit ({1'b0, local_out_credit}),
    .out_valid  (local_out_valid),
    .out_vc     (),
    .out_flit   (local_out_flit),
    .available0 (available0[4]),
    .available1 (available1[4])
);

// up tree, slices 0 to 3 in row 0 and 4 to 7 in row 1
wire [7:0]   up_valid;
wire [271:0] up_flit;
wire [7:0]   up_credit;
wire [1:0]   row_valid;
wire [1:0]   row_class;
wire [67:0]  row_flit;
wire [1:0]   row_take;

tree_arb_row u_row0 (
    .clk       (spike_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .active    (spike_active),
    .up_valid  (up_valid[3:0]),
    .up_flit   (up_flit[135:0]),
    .up_credit (up_credit[3:0]),
    .row_valid (row_valid[0]),
    .row_class (row_class[0]),
    .row_flit  (row_flit[33:0]),
    .row_take  (row_take[0])
);

tree_arb_row u_row1 (
    .clk       (spike_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .active    (spike_active),
    .up_valid  (up_valid[7:4]),
    .up_flit   (up_flit[271:136]),
    .up_credit (up_credit[7:4]),
    .row_valid (row_valid[1]),
    .row_class (row_class[1]),
    .row_flit  (row_flit[67:34]),
    .row_take  (row_take[1])
);

tree_arb_root u_root (
    .clk          (spike_clk),
    .rst_n        (rst_n),
    .row_valid    (row_valid),
    .row_class    (row_class),
    .row_flit     (row_flit),
    .row_take     (row_take),
    .local_credit (local_in_credit),
    .local_valid  (local_in_valid),
    .local_vc     (local_in_vc),
    .local_flit   (local_in_flit)
);

// down tree
wire [7:0]  down_valid;
wire [33:0] down_flit;
wire [7:0]  down_credit;
wire        parity_drop;
wire        mask_drop;

down_tree u_down (
    .clk         (spike_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .active      (spike_active),
    .flit_valid  (local_out_valid),
    .flit        (local_out_flit),
    .flit_credit (local_out_credit),
    .down_valid  (down_valid),
    .down_flit   (down_flit),
    .down_credit (down_credit),
    .parity_drop (parity_drop),
    .mask_drop   (mask_drop)
);

// table and register access from the fabric
wire         bus_request;
wire         bus_write;
wire [14:0]  bus_addr;
wire         bus_done;
wire         bus_error;
wire         access_start;
wire         access_write;
wire [14:0]  access_addr;
wire [31:0]  access_wdata;
wire         access_done;
wire [31:0]  access_rdata;
wire [7:0]   cfg_valid;
wire [7:0]   cfg_done;
wire [255:0] cfg_rdata;

ahb_slave u_ahb (
    .clk         (fabric_clk),
    .rst_n       (ahb_hresetn),
    .hsel        (ahb_hsel),
    .haddr       (ahb_haddr),
    .htrans      (ahb_htrans),
    .hwrite      (ahb_hwrite),
    .hsize       (ahb_hsize),
    .hready      (ahb_hready),
    .hreadyout   (ahb_hreadyout),
    .hresp       (ahb_hresp),
    .bus_request (bus_request),
    .bus_write   (bus_write),
    .bus_addr    (bus_addr),
    .bus_done    (bus_done),
    .bus_error   (bus_error)
);

cfg_bridge u_bridge (
    .fabric_clk   (fabric_clk),
    .fabric_rst_n (ahb_hresetn),
    .bus_request  (bus_request),
    .bus_write    (bus_write),
    .bus_addr     (bus_addr),
    .bus_wdata    (ahb_hwdata),
    .bus_done     (bus_done),
    .bus_error    (bus_error),
    .bus_rdata    (ahb_hrdata),
    .spike_clk    (spike_clk),
    .spike_rst_n  (rst_n),
    .spike_active (spike_active),
    .access_start (access_start),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
);

cfg_regs u_regs (
    .clk          (spike_clk),
    .rst_n        (rst_n),
    .cluster_id   (cluster_id_q),
    .route_drop   (route_drop),
    .parity_drop  (parity_drop),
    .mask_drop    (mask_drop),
    .access_start (access_start),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .cfg_valid    (cfg_valid),
    .cfg_done     (cfg_done),
    .cfg_rdata    (cfg_rdata)
);

// partitions

core_slice u_slice0 (
    .spike_clk           (spike_clk),
    .spike_rst_n         (rst_n),
    .slice_id            (3'd0),
    .cluster_id          (cluster_id_q),
    .core_spike_valid    (core0_spike_valid),
    .core_spike_neuron   (core0_spike_neuron),
    .core_spike_timestep (core0_spike_timestep),
    .core_spike_ready    (core0_spike_ready),
    .core_axon_valid     (core0_axon_valid),
    .core_axon_index     (core0_axon_index),
    .core_axon_ready     (core0_axon_ready),
    .up_valid            (up_valid[0]),
    .up_flit             (up_flit[33:0]),
    .up_credit           (up_credit[0]),
    .down_valid          (down_valid[0]),
    .down_flit           (down_flit),
    .down_credit         (down_credit[0]),
    .cfg_valid           (cfg_valid[0]),
    .cfg_write           (access_write),
    .cfg_table           (access_addr[10]),
    .cfg_addr            (access_addr[9:0]),
    .cfg_wdata           (access_wdata),
    .cfg_done            (cfg_done[0]),
    .cfg_rdata           (cfg_rdata[31:0]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[3:0]),
    .scan_out            (scan_out[3:0])
);

core_slice u_slice1 (
    .spike_clk           (spike_clk),
    .spike_rst_n         (rst_n),
    .slice_id            (3'd1),
    .cluster_id          (cluster_id_q),
    .core_spike_valid    (core1_spike_valid),
    .core_spike_neuron   (core1_spike_neuron),
    .core_spike_timestep (core1_spike_timestep),
    .core_spike_ready    (core1_spike_ready),
    .core_axon_valid     (core1_axon_valid),
    .core_axon_index     (core1_axon_index),
    .core_axon_ready     (core1_axon_ready),
    .up_valid            (up_valid[1]),
    .up_flit             (up_flit[67:34]),
    .up_credit           (up_credit[1]),
    .down_valid          (down_valid[1]),
    .down_flit           (down_flit),
    .down_credit         (down_credit[1]),
    .cfg_valid           (cfg_valid[1]),
    .cfg_write           (access_write),
    .cfg_table           (access_addr[10]),
    .cfg_addr            (access_addr[9:0]),
    .cfg_wdata           (access_wdata),
    .cfg_done            (cfg_done[1]),
    .cfg_rdata           (cfg_rdata[63:32]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7:4]),
    .scan_out            (scan_out[7:4])
);

core_slice u_slice2 (
    .spike_clk           (spike_clk),
    .spike_rst_n         (rst_n),
    .slice_id            (3'd2),
    .cluster_id          (cluster_id_q),
    .core_spike_valid    (core2_spike_valid),
    .core_spike_neuron   (core2_spike_neuron),
    .core_spike_timestep (core2_spike_timestep),
    .core_spike_ready    (core2_spike_ready),
    .core_axon_valid     (core2_axon_valid),
    .core_axon_index     (core2_axon_index),
    .core_axon_ready     (core2_axon_ready),
    .up_valid            (up_valid[2]),
    .up_flit             (up_flit[101:68]),
    .up_credit           (up_credit[2]),
    .down_valid          (down_valid[2]),
    .down_flit           (down_flit),
    .down_credit         (down_credit[2]),
    .cfg_valid           (cfg_valid[2]),
    .cfg_write           (access_write),
    .cfg_table           (access_addr[10]),
    .cfg_addr            (access_addr[9:0]),
    .cfg_wdata           (access_wdata),
    .cfg_done            (cfg_done[2]),
    .cfg_rdata           (cfg_rdata[95:64]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[11:8]),
    .scan_out            (scan_out[11:8])
);

core_slice u_slice3 (
    .spike_clk           (spike_clk),
    .spike_rst_n         (rst_n),
    .slice_id            (3'd3),
    .cluster_id          (cluster_id_q),
    .core_spike_valid    (core3_spike_valid),
    .core_spike_neuron   (core3_spike_neuron),
    .core_spike_timestep (core3_spike_timestep),
    .core_spike_ready    (core3_spike_ready),
    .core_axon_valid     (core3_axon_valid),
    .core_axon_index     (core3_axon_index),
    .core_axon_ready     (core3_axon_ready),
    .up_valid            (up_valid[3]),
    .up_flit             (up_flit[135:102]),
    .up_credit           (up_credit[3]),
    .down_valid          (down_valid[3]),
    .down_flit           (down_flit),
    .down_credit         (down_credit[3]),
    .cfg_valid           (cfg_valid[3]),
    .cfg_write           (access_write),
    .cfg_table           (access_addr[10]),
    .cfg_addr            (access_addr[9:0]),
    .cfg_wdata           (access_wdata),
    .cfg_done            (cfg_done[3]),
    .cfg_rdata           (cfg_rdata[127:96]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:12]),
    .scan_out            (scan_out[15:12])
);

core_slice u_slice4 (
    .spike_clk           (spike_clk),
    .spike_rst_n         (rst_n),
    .slice_id            (3'd4),
    .cluster_id          (cluster_id_q),
    .core_spike_valid    (core4_spike_valid),
    .core_spike_neuron   (core4_spike_neuron),
    .core_spike_timestep (core4_spike_timestep),
    .core_spike_ready    (core4_spike_ready),
    .core_axon_valid     (core4_axon_valid),
    .core_axon_index     (core4_axon_index),
    .core_axon_ready     (core4_axon_ready),
    .up_valid            (up_valid[4]),
    .up_flit             (up_flit[169:136]),
    .up_credit           (up_credit[4]),
    .down_valid          (down_valid[4]),
    .down_flit           (down_flit),
    .down_credit         (down_credit[4]),
    .cfg_valid           (cfg_valid[4]),
    .cfg_write           (access_write),
    .cfg_table           (access_addr[10]),
    .cfg_addr            (access_addr[9:0]),
    .cfg_wdata           (access_wdata),
    .cfg_done            (cfg_done[4]),
    .cfg_rdata           (cfg_rdata[159:128]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[19:16]),
    .scan_out            (scan_out[19:16])
);

core_slice u_slice5 (
    .spike_clk           (spike_clk),
    .spike_rst_n         (rst_n),
    .slice_id            (3'd5),
    .cluster_id          (cluster_id_q),
    .core_spike_valid    (core5_spike_valid),
    .core_spike_neuron   (core5_spike_neuron),
    .core_spike_timestep (core5_spike_timestep),
    .core_spike_ready    (core5_spike_ready),
    .core_axon_valid     (core5_axon_valid),
    .core_axon_index     (core5_axon_index),
    .core_axon_ready     (core5_axon_ready),
    .up_valid            (up_valid[5]),
    .up_flit             (up_flit[203:170]),
    .up_credit           (up_credit[5]),
    .down_valid          (down_valid[5]),
    .down_flit           (down_flit),
    .down_credit         (down_credit[5]),
    .cfg_valid           (cfg_valid[5]),
    .cfg_write           (access_write),
    .cfg_table           (access_addr[10]),
    .cfg_addr            (access_addr[9:0]),
    .cfg_wdata           (access_wdata),
    .cfg_done            (cfg_done[5]),
    .cfg_rdata           (cfg_rdata[191:160]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[23:20]),
    .scan_out            (scan_out[23:20])
);

core_slice u_slice6 (
    .spike_clk           (spike_clk),
    .spike_rst_n         (rst_n),
    .slice_id            (3'd6),
    .cluster_id          (cluster_id_q),
    .core_spike_valid    (core6_spike_valid),
    .core_spike_neuron   (core6_spike_neuron),
    .core_spike_timestep (core6_spike_timestep),
    .core_spike_ready    (core6_spike_ready),
    .core_axon_valid     (core6_axon_valid),
    .core_axon_index     (core6_axon_index),
    .core_axon_ready     (core6_axon_ready),
    .up_valid            (up_valid[6]),
    .up_flit             (up_flit[237:204]),
    .up_credit           (up_credit[6]),
    .down_valid          (down_valid[6]),
    .down_flit           (down_flit),
    .down_credit         (down_credit[6]),
    .cfg_valid           (cfg_valid[6]),
    .cfg_write           (access_write),
    .cfg_table           (access_addr[10]),
    .cfg_addr            (access_addr[9:0]),
    .cfg_wdata           (access_wdata),
    .cfg_done            (cfg_done[6]),
    .cfg_rdata           (cfg_rdata[223:192]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[27:24]),
    .scan_out            (scan_out[27:24])
);

core_slice u_slice7 (
    .spike_clk           (spike_clk),
    .spike_rst_n         (rst_n),
    .slice_id            (3'd7),
    .cluster_id          (cluster_id_q),
    .core_spike_valid    (core7_spike_valid),
    .core_spike_neuron   (core7_spike_neuron),
    .core_spike_timestep (core7_spike_timestep),
    .core_spike_ready    (core7_spike_ready),
    .core_axon_valid     (core7_axon_valid),
    .core_axon_index     (core7_axon_index),
    .core_axon_ready     (core7_axon_ready),
    .up_valid            (up_valid[7]),
    .up_flit             (up_flit[271:238]),
    .up_credit           (up_credit[7]),
    .down_valid          (down_valid[7]),
    .down_flit           (down_flit),
    .down_credit         (down_credit[7]),
    .cfg_valid           (cfg_valid[7]),
    .cfg_write           (access_write),
    .cfg_table           (access_addr[10]),
    .cfg_addr            (access_addr[9:0]),
    .cfg_wdata           (access_wdata),
    .cfg_done            (cfg_done[7]),
    .cfg_rdata           (cfg_rdata[255:224]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[31:28]),
    .scan_out            (scan_out[31:28])
);

// the top's own chains are stitched after synthesis
assign scan_out[36:32] = 5'd0;

endmodule
