linen_tce 10: the tile-status register, through detailed routing
=================================================================

Variant ``r10``, from synthesis at 79e67c4 (the done report's third register), with the flow of
run 09 and its fixes: chains stitched again after the mouth moves, ``scan_mode`` buffered at
placement, and repair of slew, setup and hold on global-route parasitics. Eight threads to the
tree, thirteen from global routing on.

Results
-------

=============================================  ===========  ===========
figure (SS setup, FF hold)                     run 09       run 10
=============================================  ===========  ===========
cells at synthesis (design hierarchy)          29,586       29,749
scan chains on clk_core                        1,284        1,298 to 1,299
setup after repair, placed                     +2.3 ps      +0.5 ps
setup after legalization                       +5.0 ps      +2.6 ps
setup after the tree                           +6.0 ps      +6.2 ps
hold after the tree                            +3.5 ps      +4.2 ps
hold buffers at the tree                       1,878        1,895
global route overflow                          0            0
setup at global route, before repair           -101.1 ps    -62.2 ps
hold at global route, before repair            -16.6 ps     -5.9 ps
setup at global route, after repair            -3.9 ps      +5.2 ps
hold at global route, after repair             +9.1 ps      -11.5 ps (one endpoint)
slew misses at global route, after repair      0            2
=============================================  ===========  ===========

Stage times: synthesis 1 min, floorplan 2 min, global placement 23 min, resizing 6 min, detailed
placement 17 min, clock tree 17 min, global route step 75 min.

The global route step's hold repair took 93 minutes for 529 buffers, against 11 minutes for 593
in run 09. Both ran with the same script on global-route parasitics. The cause was not found.
After the last slew pass and incremental route, one hold endpoint and two slew pins were left:

::

    u_crossbar/g_mouths[0].gathered_word[101]$_DFF_P_/D  424.32  412.86  -11.45 (VIOLATED)
    u_crossbar/wire21388/A                320.00  481.37 -161.37 (VIOLATED)
    u_crossbar/_9777_/A2                  320.00  460.80 -140.80 (VIOLATED)

These go to the ECO stage on the routed database (``make top-eco``).

Detailed route
--------------

The router reached no violations after 30 passes and 2 hours 9 minutes on thirteen threads, and
the flow went on to the final report and the GDS (6_final.gds, 133 MB with the slices merged):

::

    pass  0     1     2     3    4    5    6    7    8    9    10   11   ...  21  ...  29
          12160 2618  2102  210  135  85   63   51   42   39   38   38   ...  4   ...  0

Run 08, with 220 tracks of global overflow, had 17,285 after its first pass and 729 after its
fourth. The wire length is 1,076,546 um, and the design area 117,938 um2 (73%, slices included).

Timing of the routed database
-----------------------------

The flow's own report (``flow/common/report_route.tcl`` on 6_final.odb with its SPEF read at each
corner). Its ``slack`` lines first printed as the worst the first path of the first group, here a
reset bound (343.0 ps at SS). The script now takes the least slack over the groups, and run
again on this database it prints -49.0 ps at SS and -19.5 ps at FF.

========================  ==========================================
figure                    run 10, routed
========================  ==========================================
setup, SS                 -49.0 ps on ``tex_out[257]``, TNS -735.9
hold, FF                  -19.5 ps on a scan input, TNS -228.1
hold, SS                  -15.9 ps, TNS -157.4
slew misses               92, the worst -36 ps
capacitance misses        1 (-1.75 fF)
mean clock arrival        530.6 ps at SS, 343.0 ps at FF
========================  ==========================================

- Every setup miss is a pass-through output. The ``tex_out`` registers were left where global
  placement put them, 290 to 460 um north of their pins on the south edge (``tex_out[257]``: pin
  at 180.0, 0.0, register at 178.2, 399.6), and five buffers carry each bit down the spine. At
  placement these paths met. The mouth moves in ``mouths.tcl`` covered only the east ports. They
  now move the ``tex_`` registers beside their north and south pins too, which no run has used
  yet.
- The hold misses are scan inputs (``SI``, ``SE``) and the ``smem_empty`` input registers. The
  flow repaired hold to +10 ps at global route, and the last slew pass and routing took it back.

Sign-off checks on the routed database
--------------------------------------

The sign-off command was run on variant ``r10`` in four parts at once, each with ``--only`` and
an ``--out`` of its own (``-D top_variant=r10``), so this is no sign-off run:

==========================================================  ========================================
checks                                                      result
==========================================================  ========================================
size, equiv, rtl, crossings, levels                         pass (29,741 cells at synthesis)
structure                                                   failed on 18 unread ``reg_wdata`` bits,
                                                            which the interface says are ignored;
                                                            passes with them listed under [[allow]]
placement, grid, macros, power, routing                     pass (antenna: the kit has no rules);
                                                            251.3 mW with each slice at its own
                                                            25.59 mW
ir                                                          fail: VDD 2.97%, VSS 3.53% (at most 2%),
                                                            worst in the south slices
lvs                                                         pass
parasitics, corners, sdc, constrained, exceptions           pass
drc                                                         not finished: 56 of 335 windows in
                                                            about 40 minutes, stopped with the
                                                            session
clocks                                                      fail: one clock pin at TT, 67.0 ps of
                                                            slew against 60 (a done register of
                                                            slice port 6)
slack                                                       fail, 12 of 45 items
electrical                                                  fail, 19 of 19 items
==========================================================  ========================================

The slack misses, at sign-off's own extraction::

    setup/func/SS: -0.029679 ns, u_crossbar/row_odd[0]$_SDFF_PN0_/QN to
                   u_crossbar/g_mouths[1].selected_word[103]$_DFF_P_/D; 24 endpoints miss
    output_setup/func/SS: -0.040364 ns, u_passthrough/tex_out[257]$_DFF_P_/QN to tex_out[257]; 18 miss
    hold/func/FF: -0.012354 ns, scan_in[34] to u_dispatch/dis_data[589]$_DFFE_PP_/SI; 15 miss
    setup/shift/SS: -0.23889 ns, rst_core_n to u_crossbar/smem_valid[3]$_SDFF_PN0_/D; 4 miss
    (capture as shift; TT as well, by less)

- The row phase bits each drive a 149-bit row mux, and after routing one group's select register
  misses by 30 ps.
- ``tex_out`` is the placement fault above.
- The shift and capture misses are the 500 ps bound on the raw resets. With ``scan_mode`` high the
  reset bypasses its synchronizer and reaches every resettable flop, among them the mouth
  registers at the east pins, 700 ps away. The flow holds ``scan_mode`` low and never sees these
  paths. Either the flow repairs them in a test-mode scenario as well, or the test modes bound the
  raw reset by the shift clock, with the reason written, since the tester changes it only between
  clock pulses.
- Slew misses 89 pins at SS, the worst 411 ps against 320 on ``SE`` pins of the mouth registers,
  and one pin misses its capacitance by 1.2 fF. The scan enable tree to the mouths was repaired
  at global route and lengthened by routing.
- The static drop peaks in the south slices (20.8 mV on VDD at u_slice_7, 24.7 mV on VSS at
  u_slice_6), with the 198 and 180 bump points of the configuration. The slice alone drops 0.37%,
  so the top's grid feeds the slices too weakly. It was not analysed further in this session.

Flat timing
-----------

``make flat-timing FLAT_TOP_RUN=build/signoff/top_timing FLAT_MODES=func`` linked this netlist and
parasitics with the slice's sign-off run (tce_slice_07), eight copies, in sta:

::

    run      setup WNS  setup TNS  hold WNS  hold TNS  boundary hold  boundary skew  spine ins.  slice ins.
    func SS  -40.4      -573.9     3.3       0.0       21.6           -77.2          530.6       570.1
    func FF  177.7      0.0        -12.4     -65.3     -1.5           -61.5          343.0       361.2
    FAIL func SS: boundary skew -77.2 ps (u_dispatch/dis_data[972]$_DFFE_PP_/CLK ->
         u_slice_7/u_input_buffer/beat_data[204]$_DFF_P_/CLK), over 20 ps

The slices' mean insertion (570.1 ps at SS) lies 39.5 ps behind the spine's (530.6 ps), and the
worst single pair across a slice boundary differs by 77.2 ps, although the tree step balanced
each slice's trunk to within 8.3 ps of the spine registers' mean on placement parasitics. Hold
into the slices misses by 1.5 ps at FF. Shift and capture were not run.

The ECO stage (``make top-eco``, variant ``r10_eco``) was tried on this database with four
threads while the sign-off parts ran. On the extracted parasitics it repaired 102 slew pins (65
buffers), took setup from -49.0 to +5.1 ps by resizing 60 cells and hold to +10.0 ps with 263
buffers, and rerouted 803 nets. Its detailed route stood at 1,501 violations halfway through the
first pass after 25 minutes, and it was stopped for lack of time, so it has no routed result.

The scan shift check on this netlist (``make scan-flush-top`` with the partial run's
``layout/final.v``) passes all 41 tests: 7,984 scan flops in seven chains and the eight slice
copies.

Next
----

- Move the ``tex_`` registers to their pins (committed in ``mouths.tcl``, not run yet).
- Run the ECO stage with the machine to itself.
- Time the test modes' raw-reset bound in the flow, or bound it by the shift clock with a reason.
- Strengthen the top grid over the south slices for IR drop.
- Balance the slices' leaves against the spine registers across each boundary, not only by the
  means.
