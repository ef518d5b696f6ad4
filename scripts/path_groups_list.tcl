# MACROS
group sram_read_row {setup hold} "row macro clock through A_DOUT to the read registers" \
  {-through {macro_pins u_fetch_*.u_row*.u_macro A_DOUT*}}
group sram_read_vec {setup hold} "vector macro clock through A_DOUT to the read registers" \
  {-through {macro_pins u_vec_store.u_vec*.u_macro A_DOUT*}}

# Every path into the pins that the scheduler drives, from the request, walk, line and write registers.
group sched_pins {setup hold} "any register to A_ADDR, A_MEN, A_WEN and A_REN of the 12 row macros" \
  {-to {macro_pins u_fetch_*.u_row*.u_macro {A_ADDR* A_MEN A_WEN A_REN}}}
# The specification names the one-cycle path from the registered requests to the address pins a risk, so it is
# reported in full with the worst of the other two.
group sched_request {setup hold} "request registers of u_position_* to A_ADDR of the row macros" \
  {-from {cells u_position_*.request_*} -to {macro_pins u_fetch_*.u_row*.u_macro A_ADDR*}}
group sched_walk {setup hold} "the scheduler's own registers to A_ADDR and A_MEN of the row macros" \
  {-from {cells u_fetch_*.u_sched.*} -to {macro_pins u_fetch_*.u_row*.u_macro {A_ADDR* A_MEN}}}
full_path sched_request sched_walk sched_pins

group vec_pins {setup hold} "any register to A_ADDR, A_MEN, A_WEN and A_REN of the 4 vector macros" \
  {-to {macro_pins u_vec_store.u_vec*.u_macro {A_ADDR* A_MEN A_WEN A_REN}}}
group macro_write {setup hold} "any register to A_DIN and A_WEN of all 16 macros" \
  {-to {macro_pins *.u_macro {A_DIN* A_WEN}}}

# DATAPATH
# A unit's group ends at the data, scan and gate inputs of its own registers and clock gates, and its reset
# paths are in reset_tree.
group bilinear {setup hold} "into u_bilinear_prev and u_bilinear_next" {-to {cell_pins u_bilinear_* {D SCD SCE GATE}}}
group match {setup hold} "into u_match" {-to {cell_pins u_match.* {D SCD SCE GATE}}}
group pattern {setup hold} "into u_pattern" {-to {cell_pins u_pattern.* {D SCD SCE GATE}}}
group confidence {setup hold} "into u_confidence" {-to {cell_pins u_confidence.* {D SCD SCE GATE}}}
group blend {setup hold} "into u_blend, the output registers included" {-to {cell_pins u_blend.* {D SCD SCE GATE}}}

# APB AND CROSSINGS
group apb_regs {setup hold} "pclk registers to pclk registers, with the APB side of u_cfg_cdc and u_apb_reset" \
  {-from {registers pclk} -to {registers pclk}}
# Hold is cut between the clocks, so these groups must find setup alone.
group cdc_pclk_clk {setup} "pclk to clk under the 8.70 ns set_max_delay" {-from {clocks pclk} -to {clocks clk}}
group cdc_clk_pclk {setup} "clk to pclk under the 20.0 ns set_max_delay" {-from {clocks clk} -to {clocks pclk}}
group reset_tree {setup hold} "from both reset synchronizers, recovery and removal included" \
  {-from {cells u_core_reset.* u_apb_reset.*}}

# PORTS
group port_row0 {setup hold} "row0 inputs to their registers, row0_ready out" \
  {-from {ports row0_valid row0_sof row0_sol row0_data*}} {-to {ports row0_ready}}
group port_row1 {setup hold} "row1 inputs to their registers, row1_ready out" \
  {-from {ports row1_valid row1_sof row1_sol row1_data*}} {-to {ports row1_ready}}
group port_vec {setup hold} "vector inputs to their registers, vec_ready out" \
  {-from {ports vec_valid vec_sof vec_sol vec_data*}} {-to {ports vec_ready}}
group port_tc {setup hold} "tc_frame_start and tc_line_start to their registers" \
  {-from {ports tc_frame_start tc_line_start}}
group port_pix {setup hold} "output registers to pix_valid, pix_sof, pix_sol, pix_eol and pix_data" {-to {ports pix_*}}
group port_apb {setup hold} "APB inputs to their registers, prdata, pready and pslverr out" \
  {-from {ports psel penable pwrite paddr* pwdata*}} {-to {ports prdata* pready pslverr}}
group port_test {setup hold} "scan_in, scan_en and test_mode in, scan_out out" \
  {-from {ports scan_in* scan_en test_mode}} {-to {ports scan_out*}}
group port_reset {setup hold} "rst_n and presetn to the synchronizers and port registers" \
  {-from {ports rst_n presetn}}

# WHOLE BLOCK
group all {setup hold} "every constrained path" {}
