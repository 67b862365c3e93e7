// Small rxtl stand-in for the gate-level scripts, written by tests/cases/gate_tiny.py

module rxtl (rx_fclk0,
    rx_rst0_n,
    rx_lane0_data,
    rx_lane0_mark,
    rx_lane0_valid,
    rx_fclk1,
    rx_rst1_n,
    rx_lane1_data,
    rx_lane1_mark,
    rx_lane1_valid,
    rx_fclk2,
    rx_rst2_n,
    rx_lane2_data,
    rx_lane2_mark,
    rx_lane2_valid,
    rx_fclk3,
    rx_rst3_n,
    rx_lane3_data,
    rx_lane3_mark,
    rx_lane3_valid,
    cr_ph,
    cr_nph,
    cr_cplh,
    cr_pd,
    cr_npd,
    cr_cpld,
    cr_ready,
    fab_hdr_valid,
    fab_hdr,
    fab_hdr_type,
    fab_data,
    fab_data_qvalid,
    fab_data_qstart,
    fab_data_qend,
    fab_data_dwend,
    fab_ready_p,
    fab_ready_np,
    fab_ready_cpl,
    hclk,
    hresetn,
    ahb_hsel,
    ahb_haddr,
    ahb_htrans,
    ahb_hwrite,
    ahb_hsize,
    ahb_hwdata,
    ahb_hready,
    ahb_hreadyout,
    ahb_hresp,
    ahb_hrdata,
    core_clk,
    core_rst_n,
    scan_clk,
    test_mode,
    scan_en,
    scan_in,
    scan_out);
 input rx_fclk0;
 input rx_rst0_n;
 input [127:0] rx_lane0_data;
 input [15:0] rx_lane0_mark;
 input rx_lane0_valid;
 input rx_fclk1;
 input rx_rst1_n;
 input [127:0] rx_lane1_data;
 input [15:0] rx_lane1_mark;
 input rx_lane1_valid;
 input rx_fclk2;
 input rx_rst2_n;
 input [127:0] rx_lane2_data;
 input [15:0] rx_lane2_mark;
 input rx_lane2_valid;
 input rx_fclk3;
 input rx_rst3_n;
 input [127:0] rx_lane3_data;
 input [15:0] rx_lane3_mark;
 input rx_lane3_valid;
 output [8:0] cr_ph;
 output [8:0] cr_nph;
 output [8:0] cr_cplh;
 output [9:0] cr_pd;
 output [9:0] cr_npd;
 output [9:0] cr_cpld;
 output cr_ready;
 output fab_hdr_valid;
 output [127:0] fab_hdr;
 output [1:0] fab_hdr_type;
 output [511:0] fab_data;
 output [3:0] fab_data_qvalid;
 output [3:0] fab_data_qstart;
 output [3:0] fab_data_qend;
 output [7:0] fab_data_dwend;
 input fab_ready_p;
 input fab_ready_np;
 input fab_ready_cpl;
 input hclk;
 input hresetn;
 input ahb_hsel;
 input [11:0] ahb_haddr;
 input [1:0] ahb_htrans;
 input ahb_hwrite;
 input [2:0] ahb_hsize;
 input [31:0] ahb_hwdata;
 input ahb_hready;
 output ahb_hreadyout;
 output ahb_hresp;
 output [31:0] ahb_hrdata;
 input core_clk;
 input core_rst_n;
 input scan_clk;
 input test_mode;
 input scan_en;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire chain1_n1;
 wire chain5_n1;
 wire chain7_n1;
 wire chain11_n1;
 wire chain13_n1;
 wire test_mode_n;
 wire core_clock;
 wire scan_enable;
 wire rst_stage1_n;
 wire rst_stage2_n;
 wire rst_core;
 wire control_n;
 wire counter;
 wire counter_n;
 wire zero;
 wire bus_clock;
 wire hrst_stage1_n;
 wire hrst_stage2_n;
 wire ready_n;
 wire chain0_q0;
 wire chain0_in;
 wire chain1_q0;
 wire chain1_q1;
 wire chain1_in;
 wire chain2_q0;
 wire chain2_q1;
 wire chain2_q2;
 wire chain2_in;
 wire chain3_q0;
 wire chain3_in;
 wire chain4_q0;
 wire chain4_q1;
 wire chain4_in;
 wire chain5_q0;
 wire chain5_q1;
 wire chain5_q2;
 wire chain5_in;
 wire chain6_q0;
 wire chain6_in;
 wire chain7_q0;
 wire chain7_q1;
 wire chain7_in;
 wire chain8_q0;
 wire chain8_q1;
 wire chain8_q2;
 wire chain8_in;
 wire chain9_q0;
 wire chain9_in;
 wire chain10_q0;
 wire chain10_q1;
 wire chain10_in;
 wire chain11_q0;
 wire chain11_q1;
 wire chain11_q2;
 wire chain11_in;
 wire chain12_q0;
 wire chain12_in;
 wire chain13_q0;
 wire chain13_q1;
 wire chain13_in;
 wire chain14_q0;
 wire chain14_q1;
 wire chain14_q2;
 wire chain14_in;
 wire chain15_q0;
 wire chain15_in;

 // clock select and scan enable
 INVx1_ASAP7_75t_R test_inv (.A(test_mode), .Y(test_mode_n));
 AO22x1_ASAP7_75t_R core_mux (.A1(test_mode), .A2(scan_clk), .B1(test_mode_n), .B2(core_clk), .Y(core_clock));
 AO22x1_ASAP7_75t_R bus_mux (.A1(test_mode), .A2(scan_clk), .B1(test_mode_n), .B2(hclk), .Y(bus_clock));
 BUFx2_ASAP7_75t_R scan_en_buf (.A(scan_en), .Y(scan_enable));
 TIELOx1_ASAP7_75t_R tie_low (.L(zero));

 // reset synchronizers
 DFFHQNx1_ASAP7_75t_R rst_stage1 (.CLK(core_clock), .D(core_rst_n), .QN(rst_stage1_n));
 SDFHx1_ASAP7_75t_R rst_stage2 (.CLK(core_clock), .D(rst_stage1_n), .QN(rst_stage2_n), .SE(scan_enable), .SI(chain0_in));
 DFFHQNx1_ASAP7_75t_R hrst_stage1 (.CLK(bus_clock), .D(hresetn), .QN(hrst_stage1_n));
 DFFHQNx1_ASAP7_75t_R hrst_stage2 (.CLK(bus_clock), .D(hrst_stage1_n), .QN(hrst_stage2_n));
 NOR2xp33_ASAP7_75t_R rst_gate (.A(rst_stage2_n), .B(test_mode), .Y(rst_core));

 // control flops
 DFFHQNx1_ASAP7_75t_R control_reg (.CLK(core_clock), .D(rst_stage2_n), .QN(control_n));
 DFFHQNx1_ASAP7_75t_R counter_reg (.CLK(core_clock), .D(rst_core), .QN(counter_n));
 DFFHQNx1_ASAP7_75t_R ready_reg (.CLK(bus_clock), .D(hrst_stage2_n), .QN(ready_n));

 // outputs
 INVx1_ASAP7_75t_R ready_out (.A(control_n), .Y(cr_ready));
 INVx1_ASAP7_75t_R hready_out (.A(ready_n), .Y(ahb_hreadyout));
 INVx1_ASAP7_75t_R count_out0 (.A(counter_n), .Y(cr_ph[0]));
 INVx1_ASAP7_75t_R count_out1 (.A(counter_n), .Y(cr_ph[1]));
 INVx1_ASAP7_75t_R count_out2 (.A(counter_n), .Y(cr_ph[2]));
 INVx1_ASAP7_75t_R count_out3 (.A(counter_n), .Y(cr_ph[3]));
 INVx1_ASAP7_75t_R count_out4 (.A(counter_n), .Y(cr_ph[4]));
 INVx1_ASAP7_75t_R count_out5 (.A(counter_n), .Y(cr_ph[5]));
 INVx1_ASAP7_75t_R count_out6 (.A(counter_n), .Y(cr_ph[6]));
 INVx1_ASAP7_75t_R count_out7 (.A(counter_n), .Y(cr_ph[7]));
 INVx1_ASAP7_75t_R count_out8 (.A(counter_n), .Y(cr_ph[8]));
 INVx1_ASAP7_75t_R count_out9 (.A(counter_n), .Y(cr_nph[0]));
 INVx1_ASAP7_75t_R count_out10 (.A(counter_n), .Y(cr_nph[1]));
 INVx1_ASAP7_75t_R count_out11 (.A(counter_n), .Y(cr_nph[2]));
 INVx1_ASAP7_75t_R count_out12 (.A(counter_n), .Y(cr_nph[3]));
 INVx1_ASAP7_75t_R count_out13 (.A(counter_n), .Y(cr_nph[4]));
 INVx1_ASAP7_75t_R count_out14 (.A(counter_n), .Y(cr_nph[5]));
 INVx1_ASAP7_75t_R count_out15 (.A(counter_n), .Y(cr_nph[6]));
 INVx1_ASAP7_75t_R count_out16 (.A(counter_n), .Y(cr_nph[7]));
 INVx1_ASAP7_75t_R count_out17 (.A(counter_n), .Y(cr_nph[8]));
 INVx1_ASAP7_75t_R count_out18 (.A(counter_n), .Y(cr_cplh[0]));
 INVx1_ASAP7_75t_R count_out19 (.A(counter_n), .Y(cr_cplh[1]));
 INVx1_ASAP7_75t_R count_out20 (.A(counter_n), .Y(cr_cplh[2]));
 INVx1_ASAP7_75t_R count_out21 (.A(counter_n), .Y(cr_cplh[3]));
 INVx1_ASAP7_75t_R count_out22 (.A(counter_n), .Y(cr_cplh[4]));
 INVx1_ASAP7_75t_R count_out23 (.A(counter_n), .Y(cr_cplh[5]));
 INVx1_ASAP7_75t_R count_out24 (.A(counter_n), .Y(cr_cplh[6]));
 INVx1_ASAP7_75t_R count_out25 (.A(counter_n), .Y(cr_cplh[7]));
 INVx1_ASAP7_75t_R count_out26 (.A(counter_n), .Y(cr_cplh[8]));
 INVx1_ASAP7_75t_R count_out27 (.A(counter_n), .Y(cr_pd[0]));
 INVx1_ASAP7_75t_R count_out28 (.A(counter_n), .Y(cr_pd[1]));
 INVx1_ASAP7_75t_R count_out29 (.A(counter_n), .Y(cr_pd[2]));
 INVx1_ASAP7_75t_R count_out30 (.A(counter_n), .Y(cr_pd[3]));
 INVx1_ASAP7_75t_R count_out31 (.A(counter_n), .Y(cr_pd[4]));
 INVx1_ASAP7_75t_R count_out32 (.A(counter_n), .Y(cr_pd[5]));
 INVx1_ASAP7_75t_R count_out33 (.A(counter_n), .Y(cr_pd[6]));
 INVx1_ASAP7_75t_R count_out34 (.A(counter_n), .Y(cr_pd[7]));
 INVx1_ASAP7_75t_R count_out35 (.A(counter_n), .Y(cr_pd[8]));
 INVx1_ASAP7_75t_R count_out36 (.A(counter_n), .Y(cr_pd[9]));
 INVx1_ASAP7_75t_R count_out37 (.A(counter_n), .Y(cr_npd[0]));
 INVx1_ASAP7_75t_R count_out38 (.A(counter_n), .Y(cr_npd[1]));
 INVx1_ASAP7_75t_R count_out39 (.A(counter_n), .Y(cr_npd[2]));
 INVx1_ASAP7_75t_R count_out40 (.A(counter_n), .Y(cr_npd[3]));
 INVx1_ASAP7_75t_R count_out41 (.A(counter_n), .Y(cr_npd[4]));
 INVx1_ASAP7_75t_R count_out42 (.A(counter_n), .Y(cr_npd[5]));
 INVx1_ASAP7_75t_R count_out43 (.A(counter_n), .Y(cr_npd[6]));
 INVx1_ASAP7_75t_R count_out44 (.A(counter_n), .Y(cr_npd[7]));
 INVx1_ASAP7_75t_R count_out45 (.A(counter_n), .Y(cr_npd[8]));
 INVx1_ASAP7_75t_R count_out46 (.A(counter_n), .Y(cr_npd[9]));
 INVx1_ASAP7_75t_R count_out47 (.A(counter_n), .Y(cr_cpld[0]));
 INVx1_ASAP7_75t_R count_out48 (.A(counter_n), .Y(cr_cpld[1]));
 INVx1_ASAP7_75t_R count_out49 (.A(counter_n), .Y(cr_cpld[2]));
 INVx1_ASAP7_75t_R count_out50 (.A(counter_n), .Y(cr_cpld[3]));
 INVx1_ASAP7_75t_R count_out51 (.A(counter_n), .Y(cr_cpld[4]));
 INVx1_ASAP7_75t_R count_out52 (.A(counter_n), .Y(cr_cpld[5]));
 INVx1_ASAP7_75t_R count_out53 (.A(counter_n), .Y(cr_cpld[6]));
 INVx1_ASAP7_75t_R count_out54 (.A(counter_n), .Y(cr_cpld[7]));
 INVx1_ASAP7_75t_R count_out55 (.A(counter_n), .Y(cr_cpld[8]));
 INVx1_ASAP7_75t_R count_out56 (.A(counter_n), .Y(cr_cpld[9]));
 AND2x2_ASAP7_75t_R low_out0 (.A(control_n), .B(zero), .Y(fab_hdr_valid));
 AND2x2_ASAP7_75t_R low_out1 (.A(control_n), .B(zero), .Y(fab_data_qvalid[0]));
 AND2x2_ASAP7_75t_R low_out2 (.A(control_n), .B(zero), .Y(fab_data_qvalid[1]));
 AND2x2_ASAP7_75t_R low_out3 (.A(control_n), .B(zero), .Y(fab_data_qvalid[2]));
 AND2x2_ASAP7_75t_R low_out4 (.A(control_n), .B(zero), .Y(fab_data_qvalid[3]));
 AND2x2_ASAP7_75t_R low_out5 (.A(control_n), .B(zero), .Y(ahb_hresp));

 // scan chains
 BUFx2_ASAP7_75t_R chain0_buf (.A(scan_in[0]), .Y(chain0_in));
 SDFHx1_ASAP7_75t_R chain0_reg0 (.CLK(core_clock), .D(chain0_q0), .QN(chain0_q0), .SE(scan_enable), .SI(rst_stage2_n));
 BUFx2_ASAP7_75t_R chain0_out (.A(chain0_q0), .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R chain1_buf (.A(scan_in[1]), .Y(chain1_in));
 SDFHx1_ASAP7_75t_R chain1_reg0 (.CLK(core_clock), .D(chain1_q0), .QN(chain1_q0), .SE(scan_enable), .SI(chain1_in));
 INVx1_ASAP7_75t_R chain1_inv (.A(chain1_q0), .Y(chain1_n1));
 SDFHx1_ASAP7_75t_R chain1_reg1 (.CLK(core_clock), .D(chain1_q1), .QN(chain1_q1), .SE(scan_enable), .SI(chain1_n1));
 BUFx2_ASAP7_75t_R chain1_out (.A(chain1_q1), .Y(scan_out[1]));
 BUFx2_ASAP7_75t_R chain2_buf (.A(scan_in[2]), .Y(chain2_in));
 SDFHx1_ASAP7_75t_R chain2_reg0 (.CLK(core_clock), .D(chain2_q0), .QN(chain2_q0), .SE(scan_enable), .SI(chain2_in));
 SDFHx1_ASAP7_75t_R chain2_reg1 (.CLK(core_clock), .D(chain2_q1), .QN(chain2_q1), .SE(scan_enable), .SI(chain2_q0));
 SDFHx1_ASAP7_75t_R chain2_reg2 (.CLK(core_clock), .D(chain2_q2), .QN(chain2_q2), .SE(scan_enable), .SI(chain2_q1));
 BUFx2_ASAP7_75t_R chain2_out (.A(chain2_q2), .Y(scan_out[2]));
 BUFx2_ASAP7_75t_R chain3_buf (.A(scan_in[3]), .Y(chain3_in));
 SDFHx1_ASAP7_75t_R chain3_reg0 (.CLK(core_clock), .D(chain3_q0), .QN(chain3_q0), .SE(scan_enable), .SI(chain3_in));
 BUFx2_ASAP7_75t_R chain3_out (.A(chain3_q0), .Y(scan_out[3]));
 BUFx2_ASAP7_75t_R chain4_buf (.A(scan_in[4]), .Y(chain4_in));
 SDFHx1_ASAP7_75t_R chain4_reg0 (.CLK(core_clock), .D(chain4_q0), .QN(chain4_q0), .SE(scan_enable), .SI(chain4_in));
 SDFHx1_ASAP7_75t_R chain4_reg1 (.CLK(core_clock), .D(chain4_q1), .QN(chain4_q1), .SE(scan_enable), .SI(chain4_q0));
 BUFx2_ASAP7_75t_R chain4_out (.A(chain4_q1), .Y(scan_out[4]));
 BUFx2_ASAP7_75t_R chain5_buf (.A(scan_in[5]), .Y(chain5_in));
 SDFHx1_ASAP7_75t_R chain5_reg0 (.CLK(core_clock), .D(chain5_q0), .QN(chain5_q0), .SE(scan_enable), .SI(chain5_in));
 INVx1_ASAP7_75t_R chain5_inv (.A(chain5_q0), .Y(chain5_n1));
 SDFHx1_ASAP7_75t_R chain5_reg1 (.CLK(core_clock), .D(chain5_q1), .QN(chain5_q1), .SE(scan_enable), .SI(chain5_n1));
 SDFHx1_ASAP7_75t_R chain5_reg2 (.CLK(core_clock), .D(chain5_q2), .QN(chain5_q2), .SE(scan_enable), .SI(chain5_q1));
 BUFx2_ASAP7_75t_R chain5_out (.A(chain5_q2), .Y(scan_out[5]));
 BUFx2_ASAP7_75t_R chain6_buf (.A(scan_in[6]), .Y(chain6_in));
 SDFHx1_ASAP7_75t_R chain6_reg0 (.CLK(core_clock), .D(chain6_q0), .QN(chain6_q0), .SE(scan_enable), .SI(chain6_in));
 BUFx2_ASAP7_75t_R chain6_out (.A(chain6_q0), .Y(scan_out[6]));
 BUFx2_ASAP7_75t_R chain7_buf (.A(scan_in[7]), .Y(chain7_in));
 SDFHx1_ASAP7_75t_R chain7_reg0 (.CLK(core_clock), .D(chain7_q0), .QN(chain7_q0), .SE(scan_enable), .SI(chain7_in));
 INVx1_ASAP7_75t_R chain7_inv (.A(chain7_q0), .Y(chain7_n1));
 SDFHx1_ASAP7_75t_R chain7_reg1 (.CLK(core_clock), .D(chain7_q1), .QN(chain7_q1), .SE(scan_enable), .SI(chain7_n1));
 BUFx2_ASAP7_75t_R chain7_out (.A(chain7_q1), .Y(scan_out[7]));
 BUFx2_ASAP7_75t_R chain8_buf (.A(scan_in[8]), .Y(chain8_in));
 SDFHx1_ASAP7_75t_R chain8_reg0 (.CLK(core_clock), .D(chain8_q0), .QN(chain8_q0), .SE(scan_enable), .SI(chain8_in));
 SDFHx1_ASAP7_75t_R chain8_reg1 (.CLK(core_clock), .D(chain8_q1), .QN(chain8_q1), .SE(scan_enable), .SI(chain8_q0));
 SDFHx1_ASAP7_75t_R chain8_reg2 (.CLK(core_clock), .D(chain8_q2), .QN(chain8_q2), .SE(scan_enable), .SI(chain8_q1));
 BUFx2_ASAP7_75t_R chain8_out (.A(chain8_q2), .Y(scan_out[8]));
 BUFx2_ASAP7_75t_R chain9_buf (.A(scan_in[9]), .Y(chain9_in));
 SDFHx1_ASAP7_75t_R chain9_reg0 (.CLK(core_clock), .D(chain9_q0), .QN(chain9_q0), .SE(scan_enable), .SI(chain9_in));
 BUFx2_ASAP7_75t_R chain9_out (.A(chain9_q0), .Y(scan_out[9]));
 BUFx2_ASAP7_75t_R chain10_buf (.A(scan_in[10]), .Y(chain10_in));
 SDFHx1_ASAP7_75t_R chain10_reg0 (.CLK(core_clock), .D(chain10_q0), .QN(chain10_q0), .SE(scan_enable), .SI(chain10_in));
 SDFHx1_ASAP7_75t_R chain10_reg1 (.CLK(core_clock), .D(chain10_q1), .QN(chain10_q1), .SE(scan_enable), .SI(chain10_q0));
 BUFx2_ASAP7_75t_R chain10_out (.A(chain10_q1), .Y(scan_out[10]));
 BUFx2_ASAP7_75t_R chain11_buf (.A(scan_in[11]), .Y(chain11_in));
 SDFHx1_ASAP7_75t_R chain11_reg0 (.CLK(core_clock), .D(chain11_q0), .QN(chain11_q0), .SE(scan_enable), .SI(chain11_in));
 INVx1_ASAP7_75t_R chain11_inv (.A(chain11_q0), .Y(chain11_n1));
 SDFHx1_ASAP7_75t_R chain11_reg1 (.CLK(core_clock), .D(chain11_q1), .QN(chain11_q1), .SE(scan_enable), .SI(chain11_n1));
 SDFHx1_ASAP7_75t_R chain11_reg2 (.CLK(core_clock), .D(chain11_q2), .QN(chain11_q2), .SE(scan_enable), .SI(chain11_q1));
 BUFx2_ASAP7_75t_R chain11_out (.A(chain11_q2), .Y(scan_out[11]));
 BUFx2_ASAP7_75t_R chain12_buf (.A(scan_in[12]), .Y(chain12_in));
 SDFHx1_ASAP7_75t_R chain12_reg0 (.CLK(core_clock), .D(chain12_q0), .QN(chain12_q0), .SE(scan_enable), .SI(chain12_in));
 BUFx2_ASAP7_75t_R chain12_out (.A(chain12_q0), .Y(scan_out[12]));
 BUFx2_ASAP7_75t_R chain13_buf (.A(scan_in[13]), .Y(chain13_in));
 SDFHx1_ASAP7_75t_R chain13_reg0 (.CLK(core_clock), .D(chain13_q0), .QN(chain13_q0), .SE(scan_enable), .SI(chain13_in));
 INVx1_ASAP7_75t_R chain13_inv (.A(chain13_q0), .Y(chain13_n1));
 SDFHx1_ASAP7_75t_R chain13_reg1 (.CLK(core_clock), .D(chain13_q1), .QN(chain13_q1), .SE(scan_enable), .SI(chain13_n1));
 BUFx2_ASAP7_75t_R chain13_out (.A(chain13_q1), .Y(scan_out[13]));
 BUFx2_ASAP7_75t_R chain14_buf (.A(scan_in[14]), .Y(chain14_in));
 SDFHx1_ASAP7_75t_R chain14_reg0 (.CLK(core_clock), .D(chain14_q0), .QN(chain14_q0), .SE(scan_enable), .SI(chain14_in));
 SDFHx1_ASAP7_75t_R chain14_reg1 (.CLK(core_clock), .D(chain14_q1), .QN(chain14_q1), .SE(scan_enable), .SI(chain14_q0));
 SDFHx1_ASAP7_75t_R chain14_reg2 (.CLK(core_clock), .D(chain14_q2), .QN(chain14_q2), .SE(scan_enable), .SI(chain14_q1));
 BUFx2_ASAP7_75t_R chain14_out (.A(chain14_q2), .Y(scan_out[14]));
 BUFx2_ASAP7_75t_R chain15_buf (.A(scan_in[15]), .Y(chain15_in));
 SDFHx1_ASAP7_75t_R chain15_reg0 (.CLK(core_clock), .D(chain15_q0), .QN(chain15_q0), .SE(scan_enable), .SI(chain15_in));
 BUFx2_ASAP7_75t_R chain15_out (.A(chain15_q0), .Y(scan_out[15]));
endmodule
