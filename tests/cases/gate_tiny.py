#!/usr/bin/env python3
# Gate-level stand-in netlist

# Writes tests/cases/gate_tiny.v to standard output:
#   python3 tests/cases/gate_tiny.py > tests/cases/gate_tiny.v
ports_in = [("rx_fclk0",0),("rx_rst0_n",0),("rx_lane0_data",128),("rx_lane0_mark",16),("rx_lane0_valid",0),
 ("rx_fclk1",0),("rx_rst1_n",0),("rx_lane1_data",128),("rx_lane1_mark",16),("rx_lane1_valid",0),
 ("rx_fclk2",0),("rx_rst2_n",0),("rx_lane2_data",128),("rx_lane2_mark",16),("rx_lane2_valid",0),
 ("rx_fclk3",0),("rx_rst3_n",0),("rx_lane3_data",128),("rx_lane3_mark",16),("rx_lane3_valid",0)]
ports_out1 = [("cr_ph",9),("cr_nph",9),("cr_cplh",9),("cr_pd",10),("cr_npd",10),("cr_cpld",10),("cr_ready",0),
 ("fab_hdr_valid",0),("fab_hdr",128),("fab_hdr_type",2),("fab_data",512),("fab_data_qvalid",4),("fab_data_qstart",4),
 ("fab_data_qend",4),("fab_data_dwend",8)]
ports_in2 = [("fab_ready_p",0),("fab_ready_np",0),("fab_ready_cpl",0),("hclk",0),("hresetn",0),("ahb_hsel",0),
 ("ahb_haddr",12),("ahb_htrans",2),("ahb_hwrite",0),("ahb_hsize",3),("ahb_hwdata",32),("ahb_hready",0)]
ports_out2 = [("ahb_hreadyout",0),("ahb_hresp",0),("ahb_hrdata",32)]
ports_in3 = [("core_clk",0),("core_rst_n",0),("scan_clk",0),("test_mode",0),("scan_en",0),("scan_in",16)]
ports_out3 = [("scan_out",16)]
order = [(n,w,"input") for n,w in ports_in] + [(n,w,"output") for n,w in ports_out1] + [(n,w,"input") for n,w in ports_in2] \
  + [(n,w,"output") for n,w in ports_out2] + [(n,w,"input") for n,w in ports_in3] + [(n,w,"output") for n,w in ports_out3]
L = []
L.append("// Small rxtl stand-in for the gate-level scripts, written by tests/cases/gate_tiny.py")
L.append("")
L.append("module rxtl (" + ",\n    ".join(n for n,_,_ in order) + ");")
for n,w,d in order:
    L.append(f" {d} {'['+str(w-1)+':0] ' if w else ''}{n};")
L.append("")
wires = ["test_mode_n","core_clock","scan_enable","rst_stage1_n","rst_stage2_n","rst_core","control_n","counter","counter_n","zero","bus_clock","hrst_stage1_n","hrst_stage2_n","ready_n"]
chain_nets=[]
for i in range(16):
    n = 1 + i % 3
    for k in range(n):
        chain_nets.append(f"chain{i}_q{k}")
    chain_nets.append(f"chain{i}_in")
for w in wires + chain_nets:
    L.append(f" wire {w};")
L.append("")
L.append(" // clock select and scan enable")
L.append(" INVx1_ASAP7_75t_R test_inv (.A(test_mode), .Y(test_mode_n));")
L.append(" AO22x1_ASAP7_75t_R core_mux (.A1(test_mode), .A2(scan_clk), .B1(test_mode_n), .B2(core_clk), .Y(core_clock));")
L.append(" AO22x1_ASAP7_75t_R bus_mux (.A1(test_mode), .A2(scan_clk), .B1(test_mode_n), .B2(hclk), .Y(bus_clock));")
L.append(" BUFx2_ASAP7_75t_R scan_en_buf (.A(scan_en), .Y(scan_enable));")
L.append(" TIELOx1_ASAP7_75t_R tie_low (.L(zero));")
L.append("")
L.append(" // reset synchronizers")
L.append(" DFFHQNx1_ASAP7_75t_R rst_stage1 (.CLK(core_clock), .D(core_rst_n), .QN(rst_stage1_n));")
L.append(" SDFHx1_ASAP7_75t_R rst_stage2 (.CLK(core_clock), .D(rst_stage1_n), .QN(rst_stage2_n), .SE(scan_enable), .SI(chain0_in));")
L.append(" DFFHQNx1_ASAP7_75t_R hrst_stage1 (.CLK(bus_clock), .D(hresetn), .QN(hrst_stage1_n));")
L.append(" DFFHQNx1_ASAP7_75t_R hrst_stage2 (.CLK(bus_clock), .D(hrst_stage1_n), .QN(hrst_stage2_n));")
L.append(" NOR2xp33_ASAP7_75t_R rst_gate (.A(rst_stage2_n), .B(test_mode), .Y(rst_core));")
L.append("")
L.append(" // control flops")
L.append(" DFFHQNx1_ASAP7_75t_R control_reg (.CLK(core_clock), .D(rst_stage2_n), .QN(control_n));")
L.append(" DFFHQNx1_ASAP7_75t_R counter_reg (.CLK(core_clock), .D(rst_core), .QN(counter_n));")
L.append(" DFFHQNx1_ASAP7_75t_R ready_reg (.CLK(bus_clock), .D(hrst_stage2_n), .QN(ready_n));")
outs_ctl = ["cr_ready"]
outs_cnt = [f"{n}[{b}]" for n,w in [("cr_ph",9),("cr_nph",9),("cr_cplh",9),("cr_pd",10),("cr_npd",10),("cr_cpld",10)] for b in range(w)]
outs_low = ["fab_hdr_valid"] + [f"fab_data_qvalid[{b}]" for b in range(4)] + ["ahb_hresp"]
L.append("")
L.append(" // outputs")
L.append(" INVx1_ASAP7_75t_R ready_out (.A(control_n), .Y(cr_ready));")
L.append(" INVx1_ASAP7_75t_R hready_out (.A(ready_n), .Y(ahb_hreadyout));")
for k, o in enumerate(outs_cnt):
    L.append(f" INVx1_ASAP7_75t_R count_out{k} (.A(counter_n), .Y({o}));")
for k, o in enumerate(outs_low):
    L.append(f" AND2x2_ASAP7_75t_R low_out{k} (.A(control_n), .B(zero), .Y({o}));")
L.append("")
L.append(" // scan chains")
first = True
for i in range(16):
    n = 1 + i % 3
    if i == 0:
        L.append(f" BUFx2_ASAP7_75t_R chain0_buf (.A(scan_in[0]), .Y(chain0_in));")
    else:
        L.append(f" BUFx2_ASAP7_75t_R chain{i}_buf (.A(scan_in[{i}]), .Y(chain{i}_in));")
    prev = f"chain{i}_in"
    for k in range(n):
        si = prev
        if i == 0 and k == 0:
            si = "rst_stage2_n"
        if k == 1 and i % 2:
            L.append(f" INVx1_ASAP7_75t_R chain{i}_inv (.A({prev}), .Y(chain{i}_n{k}));")
            L.insert(L.index(" wire test_mode_n;"), f" wire chain{i}_n{k};")
            si = f"chain{i}_n{k}"
        L.append(f" SDFHx1_ASAP7_75t_R chain{i}_reg{k} (.CLK(core_clock), .D(chain{i}_q{k}), .QN(chain{i}_q{k}), .SE(scan_enable), .SI({si}));")
        prev = f"chain{i}_q{k}"
    L.append(f" BUFx2_ASAP7_75t_R chain{i}_out (.A({prev}), .Y(scan_out[{i}]));")
L.append("endmodule")
print("\n".join(L))
