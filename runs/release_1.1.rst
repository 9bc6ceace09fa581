Release 1.1
===========

Release 1.1 is a layout change with no RTL change. It takes on the clock
insertion delay at the top's registers, which release 1.0 missed (387.5 ps
for ``clk_fast`` at SS against 350 ps), matches the divider's three clock
gates, adds spare cells at both levels, and removes the router's STA-3438
warning.

Insertion budget
----------------

The budget was written before the first flow run of this release, from
run L's routed layouts at SS (the top's own extraction, one corner loaded)
and from placed trees of the new flow on run L's placement. It follows the
way to the farthest registers: from the ``clk_fast`` port at the west edge
to the gates at the die's centre line, out to the far partition's clock
pin, and through the partition's own tree. The top's registers are balanced
against the partitions' registers, so the last segment sets both.

=========================================== ============= ============ ==================================
segment                                     run L (ps)    budget (ps)  change
=========================================== ============= ============ ==================================
port to the trunk's start                   52.4          30           no root buffer ahead of the trunk
trunk wire and the buffer at the gates      86.7          55           M6 and M7 only, spacing rule
to the gate's output                        48.1          22           no buffer ahead of a gate, SLVT
gate to the far partition's clock pin       94 to 102     100          none planned
partition's own tree, flat                  96 to 110     80 to 90     SLVT buffers, pins at the middle
top registers over partition registers      up to 10      10           none planned
greatest arrival, top registers             387.5         300 to 320
=========================================== ============= ============ ==================================

The placed tree of the new flow on run L's placement, before any route,
read 107 ps at the trunk's end, 129 to 132 ps at the gates' outputs, 236 to
250 ps at the partitions' clock pins and 337 to 348 ps at the top's
registers, at SS on placement estimates, which take every clock wire as
M5.
