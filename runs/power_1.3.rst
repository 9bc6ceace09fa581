Power recovery, release 1.3 (draft)
===================================

Working record of the respin from the gated RTL (commit ``88cd460``). The
release run has not been made, and neither level has had a whole sign-off
on these layouts.

============================== ================ ================
figure (power check, TT)       release 1.2      respin, 88cd460
============================== ================ ================
partition power_mw             5.2028           3.2288
top power_mw                   128.087 [1]      62.472
top setup / hold (sign-off)    +42.9 / +12.2 ps +15.2 / +11.3 ps
partition synthesis cells      21,401           14,486 [2]
============================== ================ ================

[1] the release record's figure. Release 1.2 rebuilt by ``make
rebuild-release-1.2`` matched its final DEF checksum and GDS digest, and the
partition's power check on it gave 5.2028 mW again, but the top's power check
on the rebuild gave 107.28 mW. The cause of that gap has not been looked into.

[2] measured before the lint fix of commit ``88cd460``.

The top figures come from ``signoff run signoff/sainfoin_hd.toml --only
power`` and ``--only slack,electrical,clocks`` (all passed) on the respin's
layout. Its first global route left 83 gcell edges over the adjusted
capacity (10 on the layout before the lint fix), against 44 at release 1.1.
Detailed routing left no violation. The power tables by group, unit and
cell class, and the per-lever figures, were not written yet.

The 1,035 extra cells of release 1.2's synthesis came from synthesis
variation: with the credit counter's saturation removed, the netlist was
byte-identical to release 1.1's, and over eight seeds the two packers
differed by -1,731 to +1,035 cells, the packer itself by about 4 cells an
instance.
