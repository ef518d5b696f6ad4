# CONFIDENCE.FORCE_BLEND on the spare cells of release 1.2
# use SPARE FUNCTION [as REGISTER] PIN=NET ...   a spare takes a function, with the net of each of its pins
# reconnect INSTANCE PIN NET                      an input of an existing cell moves to another net
# net NAME                                        a new net
# Flops take the register names that synthesis of the patched RTL gives them. A pin on - is left open.

# APB SHADOW (pclk, cluster spare_channel_1)
# The bit loads with the other CONFIDENCE fields on their gated clock, which synthesis enables on every write
# to the address, so it keeps their hold multiplexer: the write select _02921_ picks pwdata[8] (net39).
net u_apb_regs.shadow[54]
net eco_shadow_n
net eco_shadow_write_n
net eco_shadow_d
use spare_channel_1_nand2_0 nand A=_02921_ B=net39 Y=eco_shadow_write_n
use spare_channel_1_o21ai_0 hold_mux A1=eco_shadow_n A2=_02921_ B1=eco_shadow_write_n Y=eco_shadow_d
use spare_channel_1_sdfrbp_0 register as u_apb_regs.shadow[54]$_DFFE_PP0P_ CLK=clknet_0__00964_ D=eco_shadow_d RESET_B=net6881 SCD=u_apb_regs.shadow[19]$_DFFE_PP1P__scan SCE=net8994 Q=u_apb_regs.shadow[54] Q_N=eco_shadow_n

# READ-BACK OF BIT 8 (pclk, cluster spare_channel_1)
# net15107 is the CONFIDENCE address decode, buffered 80 um from the cluster, and net8285 the inverted read
# setup. Their product with the shadow bit is ORed in behind the buffer of prdata[8]'s D input.
net eco_read_select_n
net eco_read_bit
net eco_prdata_d8
use spare_channel_1_nand2_1 nand A=net15107 B=u_apb_regs.shadow[54] Y=eco_read_select_n
use spare_channel_1_nor2_0 nor A=eco_read_select_n B=net8285 Y=eco_read_bit
use spare_channel_1_mux2_0 or A0=net14282 A1=eco_read_bit S=eco_read_bit X=eco_prdata_d8
reconnect u_apb_regs.prdata[8]$_SDFF_PP0_ D eco_prdata_d8

# TRANSFER REGISTER (pclk, cluster spare_channel_1)
# Cleared by no reset, as the rest of the transfer register: a spare inverter on the cluster's tie-low net holds
# RESET_B high. The spare buffer drives the 450 um to the core's capture flop.
net u_cfg_cdc.transfer[54]
net eco_transfer_to_core
net eco_channel_1_high
use spare_channel_1_inv_0 tie_high A=spare_channel_1_tie_5 Y=eco_channel_1_high
use spare_channel_1_sdfrbp_1 register as u_cfg_cdc.transfer[54]$_DFF_P_ CLK=clknet_leaf_6__00903_ D=u_apb_regs.shadow[54] RESET_B=eco_channel_1_high SCD=u_apb_regs.shadow[54] SCE=net8994 Q=u_cfg_cdc.transfer[54] Q_N=-
use spare_channel_1_buf_0 buffer A=u_cfg_cdc.transfer[54] X=eco_transfer_to_core
reconnect u_apb_regs.shadow[38]$_DFFE_PP0P_ SCD u_cfg_cdc.transfer[54]

# CORE CAPTURE AND PENDING (clk, cluster spare_uniform_1)
# The core's chains stand in columns across the die and must stay within one flop of each other, so the two flops
# sit in the west column's cluster on chain 0, beside leaves of their gated clocks. Spare buffers drive the long
# wires from the transfer register and on to the active bit. The gated clocks arrive late against the chain flop
# before them, so the shift data passes the spare multiplexer, held on its first input, for hold.
net u_cfg_cdc.cfg_data[54]
net u_line_ctrl.pending[54]
net eco_pending_to_active
net eco_uniform_1_high
use spare_uniform_1_inv_0 tie_high A=spare_uniform_1_tie_5 Y=eco_uniform_1_high
net eco_capture_scan_in
use spare_uniform_1_mux2_0 buffer A0=u_pattern.term_old[1][2] A1=spare_uniform_1_tie_5 S=spare_uniform_1_tie_5 X=eco_capture_scan_in
use spare_uniform_1_sdfrbp_1 register as u_cfg_cdc.cfg_data[54]$_DFF_P_ CLK=clknet_leaf_1__00902_ D=eco_transfer_to_core RESET_B=eco_uniform_1_high SCD=eco_capture_scan_in SCE=net8951 Q=u_cfg_cdc.cfg_data[54] Q_N=-
use spare_uniform_1_sdfrbp_0 register as u_line_ctrl.pending[54]$_DFF_P_ CLK=clknet_leaf_1__00900_ D=u_cfg_cdc.cfg_data[54] RESET_B=eco_uniform_1_high SCD=u_cfg_cdc.cfg_data[54] SCE=net8951 Q=u_line_ctrl.pending[54] Q_N=-
use spare_uniform_1_buf_0 buffer A=u_line_ctrl.pending[54] X=eco_pending_to_active
reconnect u_pattern.term_old[3][0]$_DFF_PP0_ SCD u_line_ctrl.pending[54]

# ACTIVE BIT AND THE FORCE OF THE CONFIDENCE (clk, cluster spare_scheduler_3)
# The active bit resets with the core and joins chain 3. Its gated clock arrives about 0.2 ns after that of the
# chain flop before it, so the spare buffer delays the shift data for hold. A multiplexer selecting on the bit itself is its OR with
# the pattern detector's force, which reaches the confidence register's clear term at _25709_.B.
net u_line_ctrl.cfg[54]
net eco_confidence_force
net eco_active_scan_in
use spare_scheduler_3_buf_0 buffer A=u_fetch_next.u_sched.top_step[2] X=eco_active_scan_in
use spare_scheduler_3_sdfrbp_0 register as u_line_ctrl.cfg[54]$_DFF_PP0_ CLK=clknet_leaf_7__00899_ D=eco_pending_to_active RESET_B=net10559 SCD=eco_active_scan_in SCE=net9693 Q=u_line_ctrl.cfg[54] Q_N=-
reconnect u_bilinear_next.align_block[12]$_DFF_P_ SCD u_line_ctrl.cfg[54]
use spare_scheduler_3_mux2_0 or A0=u_pattern.fire_delay[4] A1=u_line_ctrl.cfg[54] S=u_line_ctrl.cfg[54] X=eco_confidence_force
reconnect _25709_ B eco_confidence_force
