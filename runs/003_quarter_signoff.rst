.. ===========================================================================
.. 003_quarter_signoff.rst : first sign-off of the routed quarter
.. ===========================================================================

Run 009: quarter sign-off
=========================

The first whole sign-off of the routed quarter failed on nine checks:
crossings, equiv, rtl, gatesim, slack, electrical, sdc, mutants and record.
The configuration and the testbench were corrected, the layout was routed
again with port buffers, and the crossing, logic and timing checks were then
run again on their own.

Crossings
---------

The whole run found 1,501 crossings and listed none of them.

::

    fail unlisted/func: 1501 crossings with no [[crossing]] entry: ring_rst_n
    (asynchronous) to u_ring_reset.second_stage (ring_clk), rst_n (asynchronous)
    to u_core_reset.second_stage (clk), u_config.u_port.acknowledge (clk) to
    u_ring_node.u_acknowledge_sync.first_stage (ring_clk) and 7 more

Every one of them belongs to the two reset synchronizers or to the ring
handshake of the specification (sections 2.3 and 6.2), and each group is now
listed with its scheme and reason. The table below gives the groups.

============  ==========================================================  =========
Scheme        Source                                                      Crossings
============  ==========================================================  =========
reset         ``rst_n`` and ``ring_rst_n`` into their synchronizers       4
synchroniser  ``u_ring_node.request``, ``u_config.u_port.acknowledge``    2
reset         ``u_core_reset.second_stage`` into ``ring_clk``             1
qualified     ring node ``address``, ``write`` and ``data_word``          1,484
qualified     register port ``read_data`` and ``status_code``             10
other         both resets in ``shift``, where ``test_mode`` bypasses      0
              the synchronizers
============  ==========================================================  =========

The held address, write flag and write data reach the configuration
registers, the clock gates' enables and the reply registers only behind the
synchronized request, and the reply reaches the ring only behind the
synchronized acknowledge, which the check verified. Both reset entries are
limited to ``func``. The ``shift`` mode is not searched, so its entry matches
nothing and is taken on its reason. The check now passes 9 of 9 items.

The top was listed the same way (776 crossings, 10 of 10 items). There the
raw resets also reach the four quarters' reset pins, which are listed as
other, because each quarter synchronizes them inside its own block.

Equivalence and RTL
-------------------

The final netlist holds scan flip-flops and stitched chains, which neither
the synthesized netlist nor the RTL has. With ``scan_en`` free, a register's
next state can come from its chain neighbor, and so can the SRAM inputs that
scan registers drive.

::

    fail registers: 3218 of 3223 registers' next states differ from the
    synthesised netlist
    fail macros: 27 of 568 macro inputs differ from the RTL:
    u_l1_buffer.u_sram_low.u_macro/A_ADDR[0], ...

The ``[[inserted]]`` entry holds ``scan_en`` at 0 and leaves the scan
outputs uncompared. Both checks then pass 6 of 6 items, with no register
restructured by synthesis, so no ``[[retimed]]`` entry is needed.

Gate simulation
---------------

All 14 gate-level items failed on the top's assertion ``a_valid_together``,
from three of the four start states.

::

    fail synth/case=workload: fails from seed1, seed3, ones: %Error:
    l1_readout.sv:216: Assertion failed in
    correlator_tb.dut.u_l1_readout.a_valid_together

The same netlist and seed, run with the assertions left on from time 0,
fails at 4 ns, which is the first ``clk`` edge and comes before the testbench
asserts any reset. From a random start, the top's synchronized core reset can
read as released while the quarters' ``l1_valid`` registers still hold random
values. The testbench now turns the assertions on four cycles after it
asserts its first reset, and all 14 items pass.

Timing
------

The rerouted layout has buffers on every port, so electrical passes, and the
scan port budgets in ``func`` clear both sdc items. Setup at the slow corner
still fails on two read-data paths of the configuration, from the ring
node's held address through the read mux to ``u_config.u_port.read_data``.
These paths cross from ``ring_clk`` to ``clk`` and are bounded by the
crossings' 8.333 ns maximum delay.

::

    fail setup/func/slow_1p08V_125C: -0.088024 ns (at least 0),
    u_ring_node.address[1]$_DFFE_PP_/Q to
    u_config.u_port.read_data[0]$_DFFE_PP_/D; 2 of 6628 endpoints miss,
    by 0.1496 ns in all

The flow's final report, with nominal extraction, gives the same path
+0.65 ns (arrival 7.34 ns). Sign-off's slow corner takes 1.12 times the
nominal capacitance, and three long nets with weak drivers account for most
of the 0.74 ns difference. The table below compares them.

====================  ============  ==========  ==============
Driver                Cell          Flow (pF)   Sign-off (pF)
====================  ============  ==========  ==============
``rebuffer9038/X``    sg13g2_buf_2  0.25        0.273
``rebuffer9003/Y``    sg13g2_inv_1  0.22        0.239
``load_slew6483/X``   sg13g2_buf_2  0.32        0.367
====================  ============  ==========  ==============

The miss is listed as an open item. It needs a layout change, either
stronger drivers on these nets or a final repair against the slow corner's
capacitance.

Results
-------

The following table compares the whole run with the checks run again on the
rerouted layout.

============  =====================================  ====================================
Check         Whole run                              Run again
============  =====================================  ====================================
crossings     FAIL, 1,501 unlisted                   PASS, 9 of 9
equiv         FAIL, 3,218 of 3,223 registers         PASS, 6 of 6
rtl           FAIL, 2,713 of 2,717 registers and     PASS, 6 of 6
              27 of 568 SRAM inputs
gatesim       FAIL, 0 of 14                          PASS, 14 of 14
electrical    FAIL, 6 ports without a buffer         PASS, 19 of 19
sdc           FAIL, 21 of 23                         PASS, 23 of 23
clocks        PASS, 16 of 16                         PASS, 16 of 16
slack         FAIL, setup -0.178 ns on 6 endpoints   FAIL, setup -0.088 ns on 2 endpoints
              (hold +0.046 ns)                       (hold +0.075 ns)
============  =====================================  ====================================

Open and unchecked
------------------

Setup at the slow corner is the only open item. The rerouted layout has not
yet had drc, lvs, antenna, routing, parasitics, ir, power or the other
layout checks, and mutants and record were not run again. Record needs a
whole run that writes the quarter's row of the sign-off table.

Reset-domain crossings are not judged by the check. The register port
reloads ``read_data`` and ``status_code`` at every ``clk`` edge while the
core is in reset. A core reset that starts just before the ring side takes
the reply can therefore change both status bits (0x01 to 0x02) under the
ring node's sampling edge, and the packet can then return 0x00 or 0x03. This
needs an RTL decision and a testbench case.
