# Registers that ECO 2 adds or changes, by RTL name; the patch is their
# fan-in cones
u_cfg_bridge.drained_core
u_cfg_bridge.drained_q
u_control.irq_drained
u_control.irq_drained_enable
u_control.irq_q
u_control.rdata_q[1]
