# Deliberate test bug, never part of the design
# Drive the ring_out_valid port from stage_valid[3] of the ring node instead of its own register
# (u_ring.u_node.ring_out_valid), so the valid of every ring byte leaves one clk_ring cycle before its data.
# The net and cell names are those of the current placed netlist. If they change, the edit no longer applies
# and the make target fails.
s/^ INVx1_ASAP7_75t_R _065611_ (\.A(_012333_),$/ INVx1_ASAP7_75t_R _065611_ (.A(_012194_),/
