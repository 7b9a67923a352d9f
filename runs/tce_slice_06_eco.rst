tce_slice 06: ECO on the routed slice
=====================================

``make slice-eco`` on the database of run 05, in variant ``eco``, eight threads.

What changed
------------

::

    [INFO FLW-0980] Buffered scan_out[1] from u_staging/_00096_.
    [INFO FLW-0980] Buffered scan_out[2] from scan_out[2]4483.
    [INFO FLW-0980] Buffered scan_out[3] from u_input_buffer/_02265_.
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    [INFO FLW-0981] Rerouting 8 nets.

``scan_out[2]`` got a buffer too, because its net also fed logic besides the port. Only the four
new buffers and the cells that they displaced moved, and eight nets were rerouted, among them
``stage_read_data[0]``. The router again ended with the one M4 spacing violation at that net's
SRAM pin, after 64 passes (36 minutes, most of it in the first pass over the whole slice).

Sign-off
--------

``signoff run signoff/tce_slice.toml --record`` (25 minutes, six jobs): 27 checks passed and
routing failed on that one violation, which is listed in ``signoff/pending``. The figures went
to ``runs/signoff.csv``.

======================  =============  ===========
figure                  run 05         run 06
======================  =============  ===========
setup slack (ps)        +16.1          +14.6
hold slack (ps)         +6.1           +6.1
slew at SS              11 pins over   passes
port buffers            2 missing      passes
routing violations      1              1
cell area (um2)         5,821.3        5,821.8
power (mW)              25.59          25.59
======================  =============  ===========

The views of this variant give a mean clock arrival of 234.6 ps at SS, 148.4 ps at FF and
179.5 ps at the typical corner.

On the sign-off's layout netlist, ``make scan-flush-slice`` passes all four chains (1,607 and
1,608 flops) and ``flow/check_vt.py`` counts no SLVT cell.
