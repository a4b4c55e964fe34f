# APB CLOCK PORTS
set fpr_host_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*] scan_in[7]}]
set fpr_host_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq scan_out[7]}]
set_input_delay -max 20.0 {*}$fpr_host $fpr_host_inputs
set_input_delay -min 0.0 {*}$fpr_host $fpr_host_inputs
set_output_delay -max 20.0 {*}$fpr_host $fpr_host_outputs
set_output_delay -min 0.0 {*}$fpr_host $fpr_host_outputs

# CORE CLOCK PORTS
set fpr_core_inputs [get_ports {afe_valid afe_data[*] pix_ready test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set fpr_core_outputs [get_ports {afe_row_cmd[*] afe_row_strobe pix_valid pix_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay -max 20.0 {*}$fpr_core $fpr_core_inputs
set_input_delay -min 0.0 {*}$fpr_core $fpr_core_inputs
set_output_delay -max 20.0 {*}$fpr_core $fpr_core_outputs
set_output_delay -min 0.0 {*}$fpr_core $fpr_core_outputs

