# CLOCK TREE
# Clock wires are estimated on M5, whose resistance is far below the
# platform's default clock estimate.
set_wire_rc -clock -layer M5
set cts_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_sink_cluster_size 20

# The data memories and the mask register file need about 50 ps of hold on
# every input at every corner.
set memory_hold_margin_ps 50
