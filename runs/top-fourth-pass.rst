Fourth pass of the top: from the third pass's placement
=======================================================

The third pass's routed ECO tries (runs/top-third-eco.rst) showed that the
top's hold and slew cannot be repaired on its routed database without
crowding the engine channels, and that the useful skew breaks port skew.
This pass starts again from the third pass's placement database
(``make top-global-route -o top-place``, then ``make top-final
-o top-global-route -o abstract``, ``CPUS=0-13 THREADS=14``, commit
bd0f49f for the flow as run) with four changes:

- one useful-skew buffer on the merge, result port, engine-ready and
  readback-ready registers, not four (``clock_late_buffers``);
- after the tree, every engine output whose nearest load lies over 30 um
  away and whose setup slack is within 30 ps gets a BUFx12f at the pin
  (flow/block_outputs.tcl, shared with the ECO);
- hold repair after the tree with 35 ps of margin (10 before), with the
  hold cells HB1xp67 to HB4xp67 freed for it alone;
- slew repair on the global route aims 20% below the limit.

Clock tree stage (568 s)
------------------------

::

    clock balance after 2 delay buffers: engine registers 472.8, top registers 478.5
    engine clock pins at SS: 199.0 to 199.5, their registers 444.1 to 501.5
    useful skew: 95 clock pins on 21 leaf nets, 1 buffers each, mean arrival 471.7 to 496.3 ps
    block outputs buffered at the pin: 10
    [INFO RSZ-0046] Found 7984 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

On the placement estimate: setup -9.4 ps at SS (``u_engine3`` res_valid
into ``u_result_merge.pointer[3]``, 5 endpoints, 28.9 ps in all), hold met
at SS and FF (worst +32.3 ps against the 35 ps margin); 35,390 standard
cells, 14,922 of them buffers (the third pass's routed top: 31,667 and
11,199).

Global route (527 s)
--------------------

Overflow 0 on every layer, 1,043,921 um. After its repair (448 slew
violations, 262 buffers; 34 setup endpoints), on the global route's
parasitics::

    SS setup wns     0.0 tns       0.0     (worst +18.6 ps, u_engine2 res_valid to u_result_merge.pointer[0])
    SS hold  wns     0.0 tns       0.0
    FF setup wns     0.0 tns       0.0
    FF hold  wns    -0.4 tns      -0.4

The third pass read +19.8 ps and -25.8 ps at the same point, so the change
of hold margin carried through to the global route; the detailed route was
started on it.

Detailed route (3,797 s) and final
----------------------------------

Violations after each pass: 13,139, 2,187, 1,756, 68, 5, 5, 0; 982,591 um
of wire (third pass 972,194 um). The final stage's own timing on the
extracted wires (build/dru_top/final_report.txt)::

    SS setup wns     0.0 tns       0.0     (worst +11.9 ps, u_engine2/res_data[35] to res_data[35])
    SS hold  wns     0.0 tns       0.0     (worst +3.6 ps, scan_in[0] to bank_read_data[688] SI)
    FF setup wns     0.0 tns       0.0
    FF hold  wns    -8.9 tns     -14.3     (u_packet_decoder.readers[155] to issue_pairs[5] SI,
                                            scan_in[0] to bank_read_data[688] SI -5.0,
                                            a bank write-data pin -0.4)

against -29.3 ps at SS and -33.7 ps (2.26 ns in all) at FF on the third
pass, with 35,651 standard cells (15,183 buffers). The tree reads 375.3 to
518.8 ps at SS in the flow's own report_clock_latency (143.6 ps between its
earliest and latest register).

Sign-off and the project's scripts
----------------------------------

``signoff run signoff/dru_top.toml --only slack,clocks,electrical,lvs,placement,parasitics,corners,macros,levels,routing,goals -j 8``
(build/signoff/dru_top_fourth, commit 3842734)::

    PASS  placement    4 of 4 items passed, 1442 s
    PASS  lvs          7 of 7 items passed, 2290 s
    PASS  parasitics   3 of 3 items passed, 2506 s
    OPEN  electrical   9 of 13 items passed, 2506 s
            fail slew/func/SS: 164 pins over; worst place10517/A 0.4215 ns (at most 0.32), block_data[55]$_DFF_P_/SI 0.4138 ns
            fail slew/func/TT: 1 pins over; worst u_crossbar.response_data[122]$_DFF_P_/SI 0.3216 ns
    OPEN  slack        40 of 42 items passed, 2507 s
            fail hold/func/FF: -0.008907 ns (at least 0), u_packet_decoder.readers[155]$_SDFFE_PN0P_/QN to
                 u_packet_decoder.issue_pairs[5]$_DFF_P_/SI; 3 of 16648 endpoints miss, by 0.01107 ns in all
    PASS  corners      11 of 11 items passed, 2507 s
    OPEN  clocks       7 of 10 items passed, 3861 s
            fail port_skew/func/SS/clk: 0.046979 ns (at most 0.04545), engine_src_data[4]$_DFF_P_/CLK at 0.4848,
                 mean 0.4378; 11 of 841 port registers over
            fail slew/func/TT: 151.91 ps (at most 60), u_packet_decoder.issue_ctu[0]$_DFF_P_/CLK; 8 of 6417 pins over
    PASS  macros       11 of 11 items passed, 3955 s
    PASS  routing      6 of 6 items passed, 4658 s
    PASS  levels       1 of 1 items passed, 0 s
    ERROR goals        3 of 4 items passed, 0 s
            error bench_block_cycles: this run measured no figure bench_block_cycles
    SIGNOFF FAIL dru_top (not signed off): 7 passed; failed: goals; open: slack, clocks, electrical

(shift as func). goals errs only because the run left the bench out. The result registers no longer miss port skew; the src
port registers, 47.0 ps from the mean at SS, now do. The clock pin slew
stands on a leaf wire of the decoder's issue clock, as in the third pass,
and is worse (151.9 against 78.9 ps). Setup passes in every mode and corner, hold at SS and TT.

Project scripts on the pair (``make -k clock-report flat-timing
window-read-report scan-sim SCRIPT_STAGE=final``, commit 3842734)::

    all 60581 sinks: insertion 375.3 to 529.5 ps, skew 154.3 ps (limits 600 and 100)   SS, FAIL
    all 60581 sinks: insertion 260.6 to 393.5 ps, skew 133.0 ps (limits 600 and 100)   FF, FAIL
    flat timing func SS: setup +5.6 ps, hold +25.6 ps                                  PASS
    flat timing func FF: hold -8.9 ps, 9.3 ps in all                                   FAIL
    flat timing shift SS: setup +6411.7 ps, hold +23.1 ps                              PASS
    flat timing shift FF: hold -0.4 ps                                                 FAIL
    PASS window read: 48 reads within 6 stages, every stage slack at least 0  (worst stage 106.9 ps)
    PASS 4 chains (engine), PASS 16 chains (top)

The port budget check (scripts/budget_check.tcl in func and shift, SS and
FF) passes all four on this pair; the table is in doc/integration.rst.
