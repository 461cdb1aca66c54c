Top global route and repair
===========================

Run of commit ``4a4f4d9`` (``make bsc_top-grt THREADS=8``, 260 s), on the
floorplan of record "Top global routing: the north feeder strip" and the
regional clock branches of record "Top clock tree: branches and delay
chains". Global routing converged with no overflow.

.. code-block:: text

   Total          1344541        259806           19.32%             0 /  0 /  0
   grt: before repair     worst slack max -8.26    worst slack min -0.69
   grt: after repair round 1   worst slack max -0.42
   grt: after repair round 2   worst slack max -0.34   worst slack min 0.02
   grt: after repair      worst slack max -0.34    tns max -0.94    worst slack min 0.02

Before repair the slack was -8.26 ns: placement estimated nets between the
engine strip and the north feeder strip as short, and global routing took
them round the element SRAM row. Two rounds of repair on the routed
parasitics, with 20% margin on slew and capacitance, buffered them.

What remains are six endpoints in one cone of the pointing engine's
multiplier (``b_q[3]`` to ``partial[0][12..19]``), -0.34 ns at worst, and one
slew miss at an SRAM data pin (``u_elem0.u_mem/A_DIN[26]``, 0.65 ns against
the SRAM's 0.38 ns, both slow-corner figures at global route).

.. list-table::
   :header-rows: 1

   * - attempt
     - setup after repair (ns)
     - hold (ns)
     - stopped by
   * - one repair round, diodes after repair, one register tree
     - -0.43
     - -0.09
     - slack floor -0.1 ns
   * - two rounds, diodes after repair, regional clock branches
     - -1.38
     - -0.12
     - slack floor; the diode reroutes stretched a host read net to 0.32 pF
   * - two rounds, no diodes at global route
     - -0.34
     - +0.02
     - routed in detail (floor -0.5 ns for the top)

The top's global-route stage therefore inserts no antenna diodes; the
detailed-route stage repairs antennas on its own wires. Detailed routing
was started at -0.34 ns, which the top's route settings allow down to
-0.5 ns; the figure is carried to the routed and extracted timing.
