# CLOCKS
create_clock -name pix_clk -period 841.75 [get_ports pix_clk]
set_clock_uncertainty -setup 25 [get_clocks pix_clk]
set_clock_uncertainty -hold 10 [get_clocks pix_clk]

create_clock -name fab_clk -period 2000 [get_ports fab_clk]
set_clock_uncertainty -setup 60 [get_clocks fab_clk]
set_clock_uncertainty -hold 10 [get_clocks fab_clk]

set_propagated_clock [get_clocks {pix_clk fab_clk}]

# CLOCK LATENCY
# Each clock's arrival at the registers in ps, measured on the routed block with its extracted
# parasitics from a sharp edge at the pin, as in the Liberty views. Port budgets count from
# the register named in them, which is near the mean at SS.
#   pix_clk at SS: mean 256.6, earliest register 222.3, latest 271.5
#   pix_clk at FF: mean 173.5, earliest register 150.8, latest 188.4, nearest the mean cand_queue/mismatches[6]$_SDFFE_PN0P_/CLK
#   fab_clk at SS: mean 135.2, earliest register 123.2, latest 146.4
#   fab_clk at FF: mean 83.4, earliest register 76.2, latest 90.9, nearest the mean config_sync/u_acknowledge_sync_fab/q$_SDFF_PN0_/CLK

# MODE
# Functional mode holds scan shift off, so the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Test mode is off, so the reset synchronizers drive their domains.
set_case_analysis 0 [get_ports scan_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The cache macro has a typical view only, so its delays get 10% in place of 5%, and its
# setup and hold times grow by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_64x256]

# PORT DRIVERS AND LOADS
# Sign-off drives every input with this buffer. The Liberty views are written without it.
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# FILL PORTS
set_input_delay -clock pix_clk -reference_pin [get_pins {address/half_fraction[12]$_DFF_P_/CLK}] -max 460 [get_ports {fill_prev_valid fill_prev_data[*] fill_next_valid fill_next_data[*]}]
set_input_delay -clock pix_clk -reference_pin [get_pins {address/half_fraction[12]$_DFF_P_/CLK}] -min 0 [get_ports {fill_prev_valid fill_prev_data[*] fill_next_valid fill_next_data[*]}]
set_output_delay -clock pix_clk -reference_pin [get_pins {address/half_fraction[12]$_DFF_P_/CLK}] -max 460 [get_ports {fill_prev_ready fill_next_ready}]
set_output_delay -clock pix_clk -reference_pin [get_pins {address/half_fraction[12]$_DFF_P_/CLK}] -min 0 [get_ports {fill_prev_ready fill_next_ready}]

# CANDIDATE PORT
set_input_delay -clock pix_clk -reference_pin [get_pins {address/half_fraction[12]$_DFF_P_/CLK}] -max 340 [get_ports {cand_valid cand_data[*]}]
set_input_delay -clock pix_clk -reference_pin [get_pins {address/half_fraction[12]$_DFF_P_/CLK}] -min 0 [get_ports {cand_valid cand_data[*]}]
set_output_delay -clock pix_clk -reference_pin [get_pins {address/half_fraction[12]$_DFF_P_/CLK}] -max 340 [get_ports cand_ready]
set_output_delay -clock pix_clk -reference_pin [get_pins {address/half_fraction[12]$_DFF_P_/CLK}] -min 0 [get_ports cand_ready]

# OUTPUT PORT
set_input_delay -clock pix_clk -reference_pin [get_pins {address/half_fraction[12]$_DFF_P_/CLK}] -max 380 [get_ports out_ready]
set_input_delay -clock pix_clk -reference_pin [get_pins {address/half_fraction[12]$_DFF_P_/CLK}] -min 0 [get_ports out_ready]
set_output_delay -clock pix_clk -reference_pin [get_pins {address/half_fraction[12]$_DFF_P_/CLK}] -max 380 [get_ports {out_valid out_data[*]}]
set_output_delay -clock pix_clk -reference_pin [get_pins {address/half_fraction[12]$_DFF_P_/CLK}] -min 0 [get_ports {out_valid out_data[*]}]

# REGISTER PORT
set_input_delay -clock fab_clk -reference_pin [get_pins {config_sync/request_fab$_SDFFCE_PN0P_/CLK}] -max 1000 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay -clock fab_clk -reference_pin [get_pins {config_sync/request_fab$_SDFFCE_PN0P_/CLK}] -min 0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_output_delay -clock fab_clk -reference_pin [get_pins {config_sync/request_fab$_SDFFCE_PN0P_/CLK}] -max 1000 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay -clock fab_clk -reference_pin [get_pins {config_sync/request_fab$_SDFFCE_PN0P_/CLK}] -min 0 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

# SCAN PORTS
# Chains 0 to 14 shift on pix_clk and chain 15 on fab_clk. The specification gives the scan
# ports no budget, so they get half a period, as in shift mode.
set_input_delay -clock pix_clk -reference_pin [get_pins {address/half_fraction[12]$_DFF_P_/CLK}] -max 420 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay -clock pix_clk -reference_pin [get_pins {address/half_fraction[12]$_DFF_P_/CLK}] -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_output_delay -clock pix_clk -reference_pin [get_pins {address/half_fraction[12]$_DFF_P_/CLK}] -max 420 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay -clock pix_clk -reference_pin [get_pins {address/half_fraction[12]$_DFF_P_/CLK}] -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay -clock fab_clk -reference_pin [get_pins {config_sync/request_fab$_SDFFCE_PN0P_/CLK}] -max 1000 [get_ports {scan_in[15]}]
set_input_delay -clock fab_clk -reference_pin [get_pins {config_sync/request_fab$_SDFFCE_PN0P_/CLK}] -min 0 [get_ports {scan_in[15]}]
set_output_delay -clock fab_clk -reference_pin [get_pins {config_sync/request_fab$_SDFFCE_PN0P_/CLK}] -max 1000 [get_ports {scan_out[15]}]
set_output_delay -clock fab_clk -reference_pin [get_pins {config_sync/request_fab$_SDFFCE_PN0P_/CLK}] -min 0 [get_ports {scan_out[15]}]

# The enables are held by case analysis above. A delay at time zero keeps them out of the
# list of unconstrained inputs.
set_input_delay 0 [get_ports {scan_en scan_mode}]

# RESETS
set_input_delay 0 -clock pix_clk [get_ports pix_rst_n]
set_input_delay 0 -clock fab_clk [get_ports fab_rst_n]

# Both reset pins are asynchronous. They enter their domains through mci_reset_sync only, so
# each path to a first stage is bounded at one pixel period without clock latency.
set_max_delay 841.75 -ignore_clock_latency -from [get_ports {pix_rst_n fab_rst_n}]

# A reset pin has no timing relation to either clock, so it has no hold check.
set_false_path -hold -from [get_ports {pix_rst_n fab_rst_n}]

# CROSSINGS
# The clocks are asynchronous. Every path between them ends in mci_config_sync, at the first
# stage of a two-flop synchronizer or at a held word that a synchronized handshake qualifies.
# Each is bounded at one pixel period without clock latency. The bound names the clocks and
# no instance, so it stays whole when the scan swap replaces the flops.
set_max_delay 841.75 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks pix_clk]

# A crossing has no timing relation between launch and capture, so it has no hold check.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks pix_clk]

# Status and handshakes return to the fabric the same way, within one pixel period.
set_max_delay 841.75 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks fab_clk]

# No hold check on the way back either.
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks fab_clk]
