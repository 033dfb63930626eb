set_thread_count $::env(PROOF_THREADS)
read_liberty {*}$::env(PROOF_LIBS)

# Registers keep their names and polarity, so that the checker pairs them
# with the reference. The clock gates stay as the RTL places them.
set_dont_use {SDF* ICG* DFFL* DHL* DLL* *_ASAP7_75t_R}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $::env(PROOF_TOP) {*}$::env(PROOF_RTL)
synthesize
write_netlist $::env(PROOF_NETLIST)
