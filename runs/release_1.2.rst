Release 1.2
===========

Release 1.2 is release 1.1's routed top with a metal-only functional ECO:
each output's array-link credit counter holds at 255 instead of wrapping,
made on 64 spare cells (``runs/eco_1.2.rst``). The partition is release
1.1's.

Release run
-----------

Release 1.2 is commit ``539aef6``. A fresh clone of it, with ``build`` a
link to an empty folder, was built and signed off by these two commands
alone, with the sign-off's lock check run (its result below)::

   make signoff RELEASE=1
   make handoff

The run started at 03:30:44 UTC on 2026-12-22 on this machine (15 cores),
``make signoff`` ended at 05:09:07, 1 hour and 38 minutes later, and
``make handoff`` at 05:10:32. The steps, from the times of the files they
wrote:

================================================ ============ =========
step                                             ended (UTC)  minutes
================================================ ============ =========
partition synthesis                              03:30:52     0.1
partition layout to GDS, on eight threads        03:32:49     2.0
partition views, one session per corner          03:33:52     1.1
partition sign-off                               03:47:28     13.6
top synthesis, new RTL and release 1.1's         03:47:54     0.4
base (release 1.1's top) to GDS, eight threads   03:55:37     7.7
ECO patch stage                                  03:56:23     0.8
ECO final stage and GDS                          03:59:53     3.5
top sign-off                                     04:54:17     54.4
floorplan checks and ``make checks``             05:09:07     14.8
``make handoff``                                 05:10:32     1.4
================================================ ============ =========

The verdicts as printed::

   SIGNOFF PASS sfh_ingress: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS sainfoin_hd: 31 passed; not applicable: antenna, rebuilt, faults

Both took the release bars, the lock check passed at both levels (2 of 2
items), and the record check compared 19 of 19 figures at each level with
``runs/signoff.csv`` (run P) within tolerance. At the top the frozen check
(7 of 7 items) and the levels check (1 of 1) passed as well, the two that
run P's working sign-off had and had not passed. ``make signoff`` then
ended non-zero (``checks failed: check-fourstate``): of the project's own
checks only the four-state run with ``test_mode`` and ``scan_en`` unknown
failed, as listed on the pending list.

The release's layouts are run P's: the top's final DEF has the same
checksum as the working checkout's, and the GDS of both levels equal the
working ones in every record but the dates of writing. The base was checked
by ``make check-base`` against release 1.1 (DEF equal, GDS equal with 258
dates cleared).

The project's checks, as the release run printed them:

=================================== ===========================================
check                               release run
=================================== ===========================================
release 1.1's base                  ``check-base passed``
floorplan, both levels              PASS
latency, FIFO to reorder write      copy A 17, copy B 18 cycles (budget 19)
four-state reset                    FAIL with the test inputs unknown, ``arr_clk
                                    unknown after reset`` (pending)
SLVT share                          0.5% (partition), 2.4% and 2.5% (top)
scan shift                          10 chains (partition) and 58 (top) pass
flat timing                         setup +42.9 ps (SS func), hold +12.2 ps
                                    (FF); across the boundary +58.0 and +41.5
clock trees                         boundary skew 31.1 ps, worst crossing pair
                                    26.2 ps (SS), 22.6 ps (FF); insertion at
                                    the top's registers 324.1 ps (clk_fast),
                                    332.9 ps (gated), 337.3 ps (clk_div2)
=================================== ===========================================

The hand-off wrote 27 files and its check passed in 51 s. Its spare tables
list 72 cells in 9 groups for the partition, none used, and 432 cells in
54 groups for the top, of which 64 are used, each with the net it drives
(``used_by``), as in ``runs/eco_1.2.rst``.

What release 1.2 closes and leaves open
---------------------------------------

Closed: the deadlock of an output on a credit too many at 255, by a
metal-only change on release 1.1's routed top, proved equal to the new RTL
and signed off; only the masks of M2 to M7 and V1 to V6 change. The respin
from the new RTL runs to GDS, and its placed top is equivalent to the new
RTL. Open: the four-state check with unknown test inputs, and the older
items in the README.
