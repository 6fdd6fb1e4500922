Hand-off views
==============

We wrote the hand-off views of the frozen design from the routed layout of
commit ``74992c1`` after the ECO stage (its ``eco/7_eco.odb``, ``eco.v``,
SPEF files and ``final.gds``), with the view scripts of commit ``06a968d``, and
read each view back once. The earlier stages were not run again. Because the
build folder held no database before the ECO stage, make was told to take the
GDS as it stood:

.. code-block:: text

   make views BUILD=$BUILD THREADS=4 -o $BUILD/final.gds     63 s
   make read-views BUILD=$BUILD THREADS=4                      75 s

Every view reads back clean, and the timing models agree with the netlist and
its SPEF within 2.8 ps at every data port, against a margin of 10 ps.

Views and read-back
-------------------

Each read-back is a fresh session of the place-and-route tool on the ASAP7
kit (technology, cell and SRAM LEFs, and the Liberty of the corner), except
the GDS, which KLayout reads. A read counts every warning and error that it
prints, since an SDC object that matches nothing, a SPEF net missing from the
netlist or a port that the model lacks is reported as one.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Size
     - Read back
     - Result
   * - layout
     - ``bzura.gds``
     - 142.5 MB
     - KLayout, against the abstract's outline
     - one top cell ``bzura``, 0 to 280.8 by 0 to 140.4 um, 272 cell
       masters, empty only the three SRAM cells
   * - abstract
     - ``bzura.lef``
     - 40.8 kB
     - on the kit's LEFs, pin sides against the plan
     - 0 warnings, 280.80 x 140.40 um, 2 pins north and 101 south on M5, 65
       west and 65 east on M4, all on their planned side, VDD with 23 M8 and
       24 M9 straps, VSS with 24 and 24, blockages on M1 to M7
   * - netlist with supplies
     - ``bzura_pg.v``
     - 14.1 MB
     - linked on the kit's LEFs and Liberty
     - 0 warnings, 88,183 instances, all 176,366 supply pins on VDD or VSS
   * - netlist
     - ``bzura.v``
     - 11.4 MB
     - linked on the SS and on the FF Liberty
     - 0 warnings, byte-identical to ``eco.v``
   * - parasitics
     - ``bzura_ss.spef``, ``bzura_ff.spef``
     - 94.0 MB each
     - ``read_spef`` on ``bzura.v``
     - 0 warnings at each corner
   * - functional SDC
     - ``bzura_func_ss.sdc``, ``bzura_func_ff.sdc``
     - 4.2 kB each
     - ``read_sdc`` on ``bzura.v`` with the SPEF
     - 0 warnings at each corner
   * - shift SDC
     - ``bzura_shift_ss.sdc``, ``bzura_shift_ff.sdc``
     - 4.3 kB each
     - ``read_sdc`` on ``bzura.v`` with the SPEF
     - 0 warnings at each corner
   * - SS timing model
     - ``bzura_ss.lib``
     - 653.7 kB
     - on the kit's Liberty and the abstract, in a wrapper with the
       functional SDC, slack at every port against the netlist's
     - 0 warnings, within 2.8 ps
   * - FF timing model
     - ``bzura_ff.lib``
     - 664.2 kB
     - as the SS model
     - 0 warnings, within 2.8 ps

Model against netlist
---------------------

The netlist session times ``bzura.v`` with the corner's SPEF and functional
SDC and writes the worst setup and hold slack through every data port, which
is what ``report_checks -through`` gives for that port. The model session
links a wrapper with the same ports around the model cell, reads the same
SDC and compares. The differences are the model's slack less the netlist's:

.. list-table::
   :header-rows: 1

   * - Ports
     - Check
     - SS (ps)
     - FF (ps)
   * - 116 inputs
     - setup
     - +0.6 to +2.0
     - +0.8 to +2.1
   * - 116 inputs
     - hold
     - -2.4 to -0.9
     - -2.5 to -1.1
   * - 114 outputs
     - setup
     - -2.8 to -1.4
     - -2.8 to -1.5
   * - 114 outputs
     - hold
     - +0.9 to +2.0
     - +0.9 to +2.1

The netlist and SPEF time the same as the routed database. The same session
with ``DATABASE=$BUILD/eco/7_eco.odb`` in place of the netlist gave a
difference of 0.0 ps at every port and both corners, and ``report_checks`` on
the database agrees with the tables:

.. code-block:: text

   u_input.port_data[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  889.93  700.85  189.08 (MET)
   u_input.port_data[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  270.83  344.16   73.33 (MET)
   out_data[0] (output)                  552.91  440.10  112.81 (MET)

   {in_data[0]} input 189.084 73.326
   {out_data[0]} output 112.806 101.773

A first SS model session set the model cell's derates to 1.0, on the assumption
that the model already held the block's 5%. The outputs then came out 18 to
27 ps better than the netlist at both checks, about 5% of the 390 ps from the
clock to an output, while the inputs agreed. The model's clock-to-output arcs
are nominal and its setup and hold checks are not. With the SDC's derates left
on the model cell, every port agreed as above, and ``doc/integration.rst``
tells the integrator so.

Abstract
--------

The abstract as written gave each supply its M9 straps alone and blocked M8
and M9 over the whole block, so the chip had nothing on M8 to join its grid
to. Read back, that file failed:

.. code-block:: text

   FAIL: supply pin VDD, use POWER, shapes M9 24
   FAIL: supply pin VSS, use GROUND, shapes M9 24
   FAIL: blockages on M1 M2 M3 M4 M5 M6 M7 M8 M9
   read_views: lef FAIL, 3 failed

``flow/views.tcl`` now writes each supply pin from the M8 and M9 shapes of the
special nets (the straps of ``eco.def``, from the same database) and drops the
M8 and M9 blockages, which gave the passing result in the table.

SDC
---

``make views`` used to copy ``constraints/bzura_func.sdc``, which sources a
file of the sign-off installation (``/opt/signoff/sdc.tcl``) and counts each
port budget from the clock's arrival at the register nearest its mean.
``flow/views_sdc.tcl`` reads each mode's constraints on the routed layout at
one corner, takes that register's early and late arrival, and replays the
constraints into a file whose port delays are plain numbers, with the arrival
in a comment. For example, at SS:

.. code-block:: text

   # The delays below include the arrival of clk at SS at u_axis.square_x[14]$_DFFE_PP_/CLK,
   # the register nearest its mean arrival of 249.412 ps, which is 230.911 ps early and 267.910 ps late.
   set_input_delay -clock clk -max 547.910 [get_ports {rst_n in_valid in_data[*]}]
   set_input_delay -clock clk -min 230.911 [get_ports {rst_n in_valid in_data[*]}]
   set_output_delay -clock clk -max 119.089 [get_ports {out_valid out_data[*]}]
   set_output_delay -clock clk -min -267.910 [get_ports {out_valid out_data[*]}]

The FF arrival of ``clk`` is 134.4 ps early and 155.7 ps late. The SS file
would therefore make input hold at FF 97 ps too easy, and each corner got a
separate file.
The timing views had read the SPEF after the constraints, so the reference
register was picked on wires without resistance (``u_binning.energy[6][0]``,
1.5 ps later than ``u_axis.square_x[14]`` with the SPEF). Both sessions now
read the SPEF first.

Held against the project's constraints on the same netlist (their slack less
that of the hand-off SDC, which must not be negative), the hand-off files time
the inputs the same and the outputs more pessimistically. A reference pin lets
OpenSTA remove the clock path that the launching register shares with the
reference register, and a plain number does not.

.. list-table::
   :header-rows: 1

   * - Ports
     - SS (ps)
     - FF (ps)
   * - inputs, setup and hold
     - 0.0
     - 0.0
   * - outputs, setup and hold
     - +7.3 to +26.7 (``ring_out_data``)
     - +3.7 to +7.5

Failing inputs
--------------

The read-back was run once on bad input of each kind, and failed each time.
The functional SDC with ``in_valid`` misspelled:

.. code-block:: text

   [WARNING STA-0366] port 'in_vaild' not found. Near it: in_valid.
   [WARNING STA-0366] port 'in_vaild' not found. Near it: in_valid.
   [WARNING STA-0366] port 'ring_in_vaild' not found. Near it: ring_in_valid.
   [WARNING STA-0366] port 'ring_in_vaild' not found. Near it: ring_in_valid.
   FAIL: bzura_func_ss.sdc on the design, 4 warnings and errors
   read_views: netlist FAIL, 1 failed

The FF model held to the SS netlist's table gave differences of up to 185 ps
and four failures, and a folder without the views failed at once
(``FAIL: no file .../bzura.lef (LEF)``). The abstract as first written is
shown above.

Not checked
-----------

* The models are of the functional mode only. The shift SDCs were read on the
  netlist but not timed against a model.
* The GDS was checked for its outline and cells, not for DRC or LVS, which
  sign-off covers on the same file.
* The netlist with supplies was linked, not simulated.
* The pin shapes of the abstract were not compared with the pin labels of the
  GDS.
* The views were read back by the tool that wrote them, not by a second one.
