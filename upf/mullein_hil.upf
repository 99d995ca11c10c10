# ==============================================================================
# mullein_hil.upf
# Always-on top and switched solver domains
# ==============================================================================

upf_version 2.1
set_scope /

# ---------------------------------------------------------------- domains
create_power_domain PD_AON    -include_scope
create_power_domain PD_SOLVER -elements {u_solver}

# ---------------------------------------------------------------- supplies
# VDD_SW is switched on the board, so the tile holds no power switch.
create_supply_port VDD_AON -direction in
create_supply_port VDD_SW  -direction in
create_supply_port VSS     -direction in

create_supply_net VDD_AON
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD_AON -ports VDD_AON
connect_supply_net VDD_SW  -ports VDD_SW
connect_supply_net VSS     -ports VSS

set_domain_supply_net PD_AON    -primary_power_net VDD_AON -primary_ground_net VSS
set_domain_supply_net PD_SOLVER -primary_power_net VDD_SW  -primary_ground_net VSS

# ---------------------------------------------------------------- isolation
# Every solver output already passes an instantiated clamp in the RTL
# (u_iso.g_bit[*].u_clamp, sg13g2_and2_1 on VDD_AON, output = input & ~enable),
# so this strategy describes those cells and no tool should add more. The clamp
# enable is iso_en & ~test_mode, and scan shift is never clamped.
set_isolation iso_solver_outputs \
    -domain               PD_SOLVER \
    -applies_to           outputs \
    -clamp_value          0 \
    -isolation_signal     iso_en \
    -isolation_sense      high \
    -location             parent \
    -isolation_power_net  VDD_AON \
    -isolation_ground_net VSS

use_interface_cell solver_clamps \
    -domain    PD_SOLVER \
    -strategy  iso_solver_outputs \
    -lib_cells sg13g2_and2_1

# ---------------------------------------------------------------- power states
add_port_state VDD_AON -state {on 1.08 1.20 1.32}
add_port_state VDD_SW  -state {on 1.08 1.20 1.32} -state {off off}
add_port_state VSS     -state {ground 0}

create_pst mullein_hil_states -supplies {VDD_AON VDD_SW VSS}
add_pst_state func       -pst mullein_hil_states -state {on on  ground}
add_pst_state solver_off -pst mullein_hil_states -state {on off ground}
