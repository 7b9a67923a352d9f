tce_slice 05: routed slice and its first whole sign-off run
===========================================================

Variant ``base`` at the clock tree and global route of run 04, routed with the SRAMs moved onto
the M4 tracks before detailed routing. Eight threads.

Detailed routing
----------------

The router started from 13,430 violations after its first pass and was at 1,535 after the
second, as in run 04. It went on to one violation after about 20 passes and kept that one to
the end (64 passes, 83 minutes, 15 GB):

::

    violation type: Metal Spacing
        srcs: net:stage_read_data\[0\] inst:u_staging/u_ram_high/u_ram
        bbox = (100.0280, 58.9920) - (100.0520, 59.0400) on Layer M4

The whole run from global route to GDS took 92 minutes.

Flow figures
------------

From ``make slice-route``'s own report on the extracted parasitics, each corner read on its own:

=====================  ========  ========
figure                 SS        FF
=====================  ========  ========
setup WNS (ps)         +16.1     +231.7
hold WNS (ps)          +22.1     +6.1
mean clock arrival     266.6 ps  160.9 ps
=====================  ========  ========

The arrival above counts the port's driving cell. The timing views are written without it, and
give 234.3 ps at SS and 148.4 ps at FF.

====================================  =======
cells                                 count
====================================  =======
sequential                            6,431
combinational (multi-input)           24,966
inverters                             4,979
timing repair buffers                 5,398
clock buffers and inverters           800
clock gates                           6
SRAMs                                 2
fill and tap cells                    53,929
====================================  =======

The design area is 7,272 um2 at 54% utilization. The flow's own static drop is 0.61%.

Sign-off
--------

``signoff run signoff/tce_slice.toml`` on this database (28 minutes, six jobs): 25 checks passed
and four failed. Slack passed in all 54 items (every mode at SS and FF), as did LVS, DRC (on 36 of
144 windows, with 13,825 markers in the 13 rules that stock blocks break too), IR drop, power
(25.6 mW), clocks, crossings, equivalence, gate-level simulation, coverage and mutants.

=============  ===================================================================================
check          failure
=============  ===================================================================================
structure      20 unread inputs: the slice reads bits 8:0 of ``dis_meta`` only
routing        the one M4 spacing violation above
electrical     slew at SS on 11 pins of one net in the assembly unit, 0.327 ns against 0.32 ns;
               ``scan_out[1]`` and ``scan_out[3]`` meet their chain's last flop with no buffer
record         ``runs/signoff.csv`` had no row for the slice
=============  ===================================================================================

The unread metadata bits are listed under ``[[allow]]`` with their reason. The other misses are
mended by the ECO stage (``make slice-eco``), recorded in ``tce_slice_06_eco``.
