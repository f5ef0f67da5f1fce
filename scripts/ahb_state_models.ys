# NETLIST MODEL
# The caller reads the kit's Liberty files and the synthesized netlist first.
# Each probe is the IQN state of a DFFHQN cell, which holds the inverted data,
# so the probes are active low. A flop name that synthesis no longer gives
# stops the script, and the proof with it.
hierarchy -check -top \ahb_slave$csi_engine.u_ahb_slave
setattr -mod -unset keep_hierarchy
flatten
rename \ahb_slave$csi_engine.u_ahb_slave ahb_slave_netlist
cd ahb_slave_netlist

add -wire probe_state_n 6
connect -set probe_state_n[5] \state[5]$_DFF_P_.IQN
connect -set probe_state_n[4] \state[4]$_DFF_P_.IQN
connect -set probe_state_n[3] \state[3]$_DFF_P_.IQN
connect -set probe_state_n[2] \state[2]$_DFF_P_.IQN
connect -set probe_state_n[1] \state[1]$_DFF_P_.IQN
connect -set probe_state_n[0] \state[0]$_DFF_P_.IQN

add -wire probe_capture_addr_n 12
connect -set probe_capture_addr_n[11] \capture_addr[11]$_DFFE_PP_.IQN
connect -set probe_capture_addr_n[10] \capture_addr[10]$_DFFE_PP_.IQN
connect -set probe_capture_addr_n[9] \capture_addr[9]$_DFFE_PP_.IQN
connect -set probe_capture_addr_n[8] \capture_addr[8]$_DFFE_PP_.IQN
connect -set probe_capture_addr_n[7] \capture_addr[7]$_DFFE_PP_.IQN
connect -set probe_capture_addr_n[6] \capture_addr[6]$_DFFE_PP_.IQN
connect -set probe_capture_addr_n[5] \capture_addr[5]$_DFFE_PP_.IQN
connect -set probe_capture_addr_n[4] \capture_addr[4]$_DFFE_PP_.IQN
connect -set probe_capture_addr_n[3] \capture_addr[3]$_DFFE_PP_.IQN
connect -set probe_capture_addr_n[2] \capture_addr[2]$_DFFE_PP_.IQN
connect -set probe_capture_addr_n[1] \capture_addr[1]$_DFFE_PP_.IQN
connect -set probe_capture_addr_n[0] \capture_addr[0]$_DFFE_PP_.IQN

add -wire probe_capture_size_n 3
connect -set probe_capture_size_n[2] \capture_size[2]$_DFFE_PP_.IQN
connect -set probe_capture_size_n[1] \capture_size[1]$_DFFE_PP_.IQN
connect -set probe_capture_size_n[0] \capture_size[0]$_DFFE_PP_.IQN

add -wire probe_capture_valid_n 1
connect -set probe_capture_valid_n \capture_valid$_DFFE_PP_.IQN

add -wire probe_capture_write_n 1
connect -set probe_capture_write_n \capture_write$_DFFE_PP_.IQN

add -wire probe_ack_stage1_n 1
connect -set probe_ack_stage1_n \u_sync_ack.sync_stage1$_SDFF_PP0_.IQN

add -wire probe_ack_stage2_n 1
connect -set probe_ack_stage2_n \u_sync_ack.q$_SDFF_PP0_.IQN

add -wire probe_flag_stage1_n 1
connect -set probe_flag_stage1_n \u_rst_sync_core_flag.rst_stage1$_DFF_P_.IQN

add -wire probe_flag_stage2_n 1
connect -set probe_flag_stage2_n \u_rst_sync_core_flag.rst_stage2$_DFF_P_.IQN

add -wire probe_flag_stage3_n 1
connect -set probe_flag_stage3_n \u_rst_sync_core_flag.rst_stage3$_DFF_P_.IQN

expose w:probe_*_n
cd ..

hierarchy -top ahb_slave_netlist
opt_clean
design -stash netlist

# RTL MODEL
read_slang --top ahb_slave rtl/csi_pkg.sv rtl/reset_sync.sv rtl/sync_2ff.sv rtl/ahb_slave.sv
hierarchy -check -top ahb_slave
proc
flatten
rename ahb_slave ahb_slave_rtl
cd ahb_slave_rtl

rename state probe_state
rename capture_addr probe_capture_addr
rename capture_size probe_capture_size
rename capture_valid probe_capture_valid
rename capture_write probe_capture_write
rename u_sync_ack.sync_stage1 probe_ack_stage1
rename u_sync_ack.sync_stage2 probe_ack_stage2
rename u_rst_sync_core_flag.rst_stage1 probe_flag_stage1
rename u_rst_sync_core_flag.rst_stage2 probe_flag_stage2
rename u_rst_sync_core_flag.rst_stage3 probe_flag_stage3

expose w:probe_*
cd ..

hierarchy -top ahb_slave_rtl
opt_clean

# BOTH MODELS
design -copy-from netlist -as ahb_slave_netlist ahb_slave_netlist
stat
