.. ============================================================================
.. 021-top-test-constraints.rst  scan_en tree and test-mode constraints
.. ============================================================================

=========================================
021 Scan Enable Tree and Test Constraints
=========================================

The top's placement stage ran by hand, as the stage macro runs it, on an
existing scan database of the top (``4_scan.odb``) and the lane views that
the build held, on four threads in 19 minutes. Each mode was then reported
with ``report_mode.tcl``. The figures before come from the placed
database that came with that scan database, read with the same views.

The electrical repair had buffered ``scan_en``'s 8,964 loads as one chain
of 236 buffers, up to 51 deep, so the capture report ended in::

   35   45.6   47.5  126.7 6444.7 v load_slew19304/Y (BUFx24_ASAP7_75t_R)
   ...
   41   49.3   45.6   80.0 7074.8 v load_slew19295/Y (BUFx24_ASAP7_75t_R)
                            -2294.8   slack (VIOLATED)

Placement now builds a tree after global placement (specification,
section 6), 682 buffers on five levels under the port buffer, and holds
its leaf nets through the repair. The repair added repeaters on the long
upper nets, so every load is 8 to 11 buffers from the port, and all 697
buffers take 85.9 um2 against 99.1 um2 for the chain.

The shift report stopped at its first check with 3,682 unconstrained
endpoints. They are the SI pins of the 3,407 registers behind the 45
register gates, whose ENA ``scan_en`` holds at 1, and the D pins of 275
group 0 flops that only those registers feed. The kit's ICG view gives the
falling arc a condition that is then true, and OpenSTA drops the
unconditional rising arc. The report now reads SEQ views with that
condition taken out, as signoff does, and no endpoint is left. Shift then
showed the release register failing into ``scan_out`` of groups 0 and 1
(-2.353 ns and -0.979 ns), whose strobes come before or at the release
edge. The shift constraints give that path two test periods for groups 0
to 2. In capture the same paths meet by 1.258 ns and need no exception.

================================  ==============  ==============
figure                            before          after
================================  ==============  ==============
capture setup WNS                 -2.295 ns       -2.254 ns
capture setup TNS                 -5,840.2 ns     -469.2 ns
``scan_en`` setup, capture        -2.295 ns       +1.240 ns
``scan_en`` hold, capture         +0.457 ns       +0.286 ns
shift report                      stopped         -2.254 ns
release to ``scan_out``, shift    -2.353 ns       +2.647 ns
func setup WNS                    -0.335 ns       -0.333 ns
func hold WNS                     -0.328 ns       -0.328 ns
================================  ==============  ==============

The release slack before is that of the mended views on the old
placement, with no exception.

What is left in shift and capture is not caused by ``scan_en``. The worst
paths run from a lane's ``scan_out`` pin to a top ``scan_out`` port under
the 1 ns bound between ``core_clk`` and the test clocks, -2.254 ns, because
the lane's timing view is written in func and puts every pin on
``core_clk``. Each group's worst register path is a top chain's
``scan_in`` straight into its ``scan_out`` (-0.468 ns), which stitching
removes. The ``core_clk`` paths of the key expander (-0.249 ns) are those
of func.

Crossings were checked with ``signoff run --only crossings`` on a copy of
the configuration that reads this placed database. All 15 items passed in
func, capture and mbist, and shift, which only shifts, is not searched.
``signoff run --early`` on the placed database passed sdc (43 items),
constrained (33) and exceptions (3), and notes the new multicycle paths
as the project's to prove. The final netlist has not been checked, and
neither sign-off timing nor the stitched database was run.
