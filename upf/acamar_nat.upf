upf_version 2.1

# SUPPLIES
create_supply_port VDD
create_supply_port VDD_PIPE
create_supply_port VSS
create_supply_net VDD
create_supply_net VDD_PIPE
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_PIPE -ports VDD_PIPE
connect_supply_net VSS -ports VSS
create_supply_set SS_TOP -function {power VDD} -function {ground VSS}
create_supply_set SS_PIPE -function {power VDD_PIPE} -function {ground VSS}

# DOMAINS
# The top, its SRAMs and pipes 0 and 1 are on VDD. Pipes 2 and 3 are on the
# switchable rail.
create_power_domain PD_VDD -elements {.}
create_power_domain PD_VDD_PIPE -elements {u_pipe2 u_pipe3}
associate_supply_set SS_TOP -handle PD_VDD.primary
associate_supply_set SS_PIPE -handle PD_VDD_PIPE.primary
associate_supply_set SS_TOP -handle PD_VDD_PIPE.default_isolation

# PIPES
# Every copy is the same hardened block with its own power intent. Its supply
# ports are joined to the rail of its domain here.
load_upf upf/bind_pipe.upf -scope u_pipe0
load_upf upf/bind_pipe.upf -scope u_pipe1
load_upf upf/bind_pipe.upf -scope u_pipe2
load_upf upf/bind_pipe.upf -scope u_pipe3
connect_supply_net VDD -ports {u_pipe0/VDD u_pipe1/VDD}
connect_supply_net VDD_PIPE -ports {u_pipe2/VDD u_pipe3/VDD}
connect_supply_net VSS -ports {u_pipe0/VSS u_pipe1/VSS u_pipe2/VSS u_pipe3/VSS}

# ISOLATION
# The clamps are already in the RTL (u_clamp2 and u_clamp3), one AND2 on VDD
# per output bit of pipes 2 and 3, scan outputs included. This strategy
# describes them, so no isolation cell is to be inserted for it. The gates
# take their enable from copies of the clamp register (clamp_pass, one for
# each group of gates), each equal to NOT clamp_en.
set_isolation iso_pipe_outputs -domain PD_VDD_PIPE -applies_to outputs -clamp_value 0 \
  -isolation_signal u_pipe_power/clamp_en -isolation_sense high -location parent
# Timing repair may size a clamp up or change its threshold voltage, so every
# AND2 of the three flavours is named.
use_interface_cell pipe_clamp -domain PD_VDD_PIPE -strategy iso_pipe_outputs \
  -lib_cells {AND2x2_ASAP7_75t_R AND2x4_ASAP7_75t_R AND2x6_ASAP7_75t_R
              AND2x2_ASAP7_75t_L AND2x4_ASAP7_75t_L AND2x6_ASAP7_75t_L
              AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_SL AND2x6_ASAP7_75t_SL}

# STATES
# VDD_PIPE is turned off by the board regulator only in half-capacity
# operation, after the clamps are on.
add_port_state VDD -state {ON 0.7}
add_port_state VDD_PIPE -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GND 0.0}
create_pst pipe_rails -supplies {VDD VDD_PIPE VSS}
add_pst_state full -pst pipe_rails -state {ON ON GND}
add_pst_state half -pst pipe_rails -state {ON OFF GND}
