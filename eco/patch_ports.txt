# Connections of the release 1.1 logic (eco/patch_logic.v) to the release 1.0 final netlist.
#
# pin        the net on that pin of the 1.0 netlist
# port       the net that the port's buffer drives
# copy       that net or the buffered copy of it nearest to each new load, chosen at placement
# clock      the ungated leaf of that clock nearest to each new register, chosen at placement
# reconnect  the pin leaves its net for the patch output named last; the patch input takes the old net
# register   a register of the patch takes this 1.0 name, offset by the number given, and joins a scan group

# CLOCKS
clk                   clock      clk
pclk                  clock      pclk

# CORE SIDE
ingress_valid         port       ingress_valid
ready_n               pin        u_ingress.ready_reg$_SDFF_PP0_/QN
reset_n               copy       u_core_reset.g_bypass.u_bypass/Y
command_valid_n       pin        u_link.valid_reg$_DFF_P_/QN
clear_flags_n         pin        u_link.command_reg[1]$_DFFE_PP_/QN
link_active_n         pin        u_link.end_guard[1]$_SDFF_PP0_/QN
status_request_n      pin        u_link.request_reg$_DFFE_PP_/QN
status_acknowledge_n  pin        u_link.u_sync.stage2[0]$_DFF_P_/QN

# APB SIDE
psel                  port       psel
penable               port       penable
pwrite                port       pwrite
paddr[2:11]           port       paddr[2:11]
access_ready_n        pin        u_apb.ready_reg$_SDFF_PP0_/QN
apb_active_n          pin        u_apb.end_guard[1]$_SDFF_PP0_/QN
status_toggle_n       pin        u_apb.u_sync.stage2[0]$_DFF_P_/QN
status_taken_n        pin        u_apb.status_taken$_DFFE_PP_/QN
core_in_reset         pin        u_apb.u_sync.stage2[2]$_DFF_P_/QN
core_answered_n       pin        u_apb.core_answered$_DFFE_PP_/QN

# READ PORT REGISTERS
read_old[0:23]        reconnect  u_apb.read_reg[0:23]$_DFFE_PP_/D read_new[0:23]
error_old             reconnect  u_apb.error_reg$_SDFFE_PP0P_/D error_new

# REGISTERS
stall_reg             register   u_ingress.stall_reg 0 ingress
stall_count           register   u_link.stall_count 0 link
core_status           register   u_link.status_reg 40 link
apb_status            register   u_apb.status_reg 33 apb
