# Stream ports on clk

# Shower input
set shower_inputs [get_ports {s_shower_tdata* s_shower_tkeep* s_shower_tlast s_shower_tvalid}]
set_input_delay {*}$core_reference -max [expr {0.50 * $core_period}] $shower_inputs
set_input_delay {*}$core_reference -min 0.0 $shower_inputs

# Vertex input
set vertex_inputs [get_ports {s_vertex_tdata* s_vertex_tkeep* s_vertex_tlast s_vertex_tvalid}]
set_input_delay {*}$core_reference -max [expr {0.45 * $core_period}] $vertex_inputs
set_input_delay {*}$core_reference -min 0.0 $vertex_inputs

# Tag output
set tag_outputs [get_ports {m_tag_data* m_tag_keep* m_tag_last m_tag_untagged* m_tag_valid}]
set_output_delay {*}$core_reference -max [expr {0.40 * $core_period}] $tag_outputs
set_output_delay {*}$core_reference -min 0.0 $tag_outputs

# Ready in and out
set ready_input [get_ports m_tag_ready]
set_input_delay {*}$core_reference -max [expr {0.35 * $core_period}] $ready_input
set_input_delay {*}$core_reference -min 0.0 $ready_input

set ready_outputs [get_ports {s_shower_tready s_vertex_tready}]
set_output_delay {*}$core_reference -max [expr {0.35 * $core_period}] $ready_outputs
set_output_delay {*}$core_reference -min 0.0 $ready_outputs
