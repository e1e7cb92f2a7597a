====================================================
Static IR drop at 1.25 times full load (F4, F6b, F9)
====================================================

The hand-off's drop maps are taken on the routed database of run F4 (scripts of 6642331).
Before this change the power check's own maps read 3.62% on VDD and 3.34% on VSS at 1.25 times full load.
Sign-off's ir item read 0.30% and 0.28% at full load with the same solver, OpenROAD's ``analyze_power_grid``.
At equal load that is a factor of 9.6 on VDD.
The check now solves the same network at the same feed points as sign-off and reads 0.37% on VDD and 0.34% on VSS at 1.25 times full load.
Both are within the 2% per rail of the Statement of Work (Targets).

Cause
-----

The check solved the grid inside its power session, which had read Liberty, the parasitics and the workload's activity.
It gave each cell its power with ``psm::set_inst_power``.
The solver adds the timer's own power of each cell to the power set for it, so every cell was counted twice.
The timer's own figure was also far too high.
Once the feed points had been added as a block pin (``odb::dbBTerm_create``), the session had lost its activity annotation.
The timer then gave 465.46 mW for the core cells and 55.79 mW for the pads, against 59.85 mW and 11.15 mW before the pin was added.
The grid was therefore solved at 581.10 mW of cell power where 59.85 mW was meant.
The solver's line ``Total power : 1.16e-01 W`` did not show this, because it adds the set power of the core cells (59.85 mW) to the timer's power of the pads (55.79 mW), and not the currents that it solves with.

The feed points, the layer and via resistances and the factor of 1.25 were the same in both from the start.
Both restore the technology LEF's resistances (Metal1 0.135 ohm a square, Via1 to Via4 20 ohms a cut, TopVia1 4.0, TopVia2 2.2).
The check's feed points equal the ``[power]`` sources of ``signoff/cirt.toml``, and its note file on them was empty.
The maps alone apply the factor of 1.25 (2.90% at full load gives 3.62%).

Each step below changes one thing, on F4's database at full load, in OpenROAD sessions of their own.
The figures are the worst drop at a cell pin of each rail.

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - VDD (mV)
     - VSS (mV)
   * - 0
     - the check as it was, in its power session
     - 34.79
     - 32.10
   * - 1
     - a session that reads no Liberty, given the 581.10 mW that step 0 solved with, cell by cell
     - 34.79
     - 32.10
   * - 2
     - the check's own cell power alone (59.85 mW)
     - 3.44
     - 3.21
   * - 3
     - sign-off's power of each cell (62.07 mW, as its ir scripts set it)
     - 3.53
     - 3.30
   * - 4
     - the net's own block pin, the bond pad of ``u_pad_vdd_w1`` (``u_pad_vss_w1`` on VSS), made a plain wire as in sign-off
     - 3.61
     - 3.33
   * - 5
     - every supply net's voltage set, as in sign-off
     - 3.61
     - 3.33

Step 0 wrote the same voltage file as the check's earlier run.
Step 1 gave the voltage of step 0 at every cell pin to within 1 uV.
Step 5 wrote voltage files identical, byte for byte, to those of sign-off's last whole run.
Step 4 matters because the block pin fed the net at a bond pad besides the six feed points, as the next section explains.

Fix
---

``checks/power/ir.tcl`` now has two parts.
Sourced by ``checks/power/power.tcl`` after the workload's activity, it writes each core cell's power to a table.
Run by ``checks/power/run.sh`` in a session of its own for each rail, it reads the database alone and restores the LEF resistances.
It then sets each cell's power from the table, turns the net's own block pin into a plain wire, and feeds the net at ``signoff/cirt.toml``'s feed points as 10 um squares.
Given sign-off's power of each cell in place of its own, this session wrote voltage files identical to sign-off's on both rails.
``checks/power/ir_map.py`` scales the solution to 1.25 times full load, draws each map with its scale, and fails when a rail is over 2%.

Supply path from the pads
-------------------------

Sign-off feeds each rail on the core ring beside each of the rail's six supply pads.
On F4 no VDD wire joins a VDD pad to the ring.
Beside each VDD pad on the west and east sides the ring has a 20 um VSS stub and no VDD stub.
Beside each VSS pad it has a 13.33 um VDD stub.
The north and south sides have no stubs at all.
VDD therefore enters the ring from its bond pads through the pad cells' vdd pins, which abut into a supply bus around the pad ring, and then through the 56 VDD stubs on the west and east sides.
The solver's network holds that path, because it takes the pins of the pad cells and I/O fillers as metal of the net and ties the pins of one cell together at 1 mOhm.

Fed at the six bond pads of each rail, with sign-off's cell power, the worst drop at full load rises from 3.61 to 4.77 mV on VDD (32% more) and from 3.33 to 3.77 mV on VSS (13% more).
The rail's 51.73 mA then enters through the pads as follows.

.. list-table::
   :header-rows: 1

   * - Pad
     - West 0
     - West 1
     - East 0
     - East 1
     - North 0
     - South 0
   * - VDD (mA)
     - 14.23
     - 12.05
     - 11.71
     - 11.56
     - 2.12
     - 0.07
   * - VSS (mA)
     - 16.21
     - 10.38
     - 12.09
     - 10.97
     - 1.23
     - 0.85

The north and south pads feed almost nothing, although sign-off feeds the ring beside them.
The pad cells' LEF holds their pins only, so the resistance inside a pad cell between its bond pad and its bus is not in the network, and the bond-pad figures are a lower bound.
The check solves this case as well and judges it against 2% too.
The stubs come from ``add_pdn_ring -connect_to_pads`` in ``flow/cirt/pdn.tcl``, which this change leaves as it is.

Results
-------

``checks/power/run.sh build/f4/6_final.v build/f4/6_final.odb`` ran with the activity files of an earlier run of the same script on F4's netlist.
It ended in ``POWER PASS`` after 246 s.
The cell power is that of the typical corner at 1.2 V, 59.85 mW in 359,320 cells without the pads.

.. code-block:: text

   IR POWER 59.845704 mW in 359320 cells
   IR VDD sign-off's feed points: 4.39 mV at 1.25 x full load, 0.37% of 1.2 V at clkbuf_1_0_2_core_clk_core (1383.12, 1152.39), within 2%
   IR VDD fed at the supply pads' bond pads: 5.82 mV at 1.25 x full load, 0.49% of 1.2 V at clkbuf_1_0_2_core_clk_core (1383.12, 1152.39), within 2%
   IR VSS sign-off's feed points: 4.05 mV at 1.25 x full load, 0.34% of 1.2 V at FILLER_207_2115 (1378.56, 1149.12), within 2%
   IR VSS fed at the supply pads' bond pads: 4.60 mV at 1.25 x full load, 0.38% of 1.2 V at FILLER_207_2115 (1378.56, 1149.12), within 2%

.. list-table::
   :header-rows: 1

   * - Rail at 1.25 times full load
     - Before (mV, %)
     - Sign-off's feed points (mV, %)
     - Sign-off's solution scaled (mV, %)
     - Bond pads (mV, %)
     - Limit
   * - VDD
     - 43.49, 3.62
     - 4.39, 0.37
     - 4.51, 0.38
     - 5.82, 0.49
     - 24 mV, 2%
   * - VSS
     - 40.12, 3.34
     - 4.05, 0.34
     - 4.17, 0.35
     - 4.60, 0.38
     - 24 mV, 2%

The worst point of both rails lies in the standard-cell field at about (1380, 1150) um, 220 um left of and 450 um below the die's centre.
Sign-off's solution, scaled by 1.25, reads 3% more than the check because its cell power is 62.07 mW against the check's 59.85 mW, each from its own simulation of the workload.
Static drop is linear in the current, so every figure and map at 1.25 times full load is the full-load solution scaled by 1.25.

The maps ``runs/ir_vdd.png`` and ``runs/ir_vss.png`` are now those of run F9 (``checks/power/run.sh`` on its
database at 406ce50, at the feed points of ``signoff/cirt.toml``, 59.60 mW of core cells):

.. code-block:: text

   IR VDD sign-off's feed points: 4.41 mV at 1.25 x full load, 0.37% of 1.2 V at FILLER_239_2506 (1566.24, 1266.3), within 2%
   IR VDD fed at the supply pads' bond pads: 5.72 mV at 1.25 x full load, 0.48% of 1.2 V at FILLER_239_2506 (1566.24, 1266.3), within 2%
   IR VSS sign-off's feed points: 3.75 mV at 1.25 x full load, 0.31% of 1.2 V at FILLER_230_2769 (1692.48, 1232.28), within 2%
   IR VSS fed at the supply pads' bond pads: 4.33 mV at 1.25 x full load, 0.36% of 1.2 V at FILLER_230_2769 (1692.48, 1232.28), within 2%

F9's die is 2.4 um wider than the outline that ``signoff/cirt.toml``'s feed points were drawn for, so the check
noted that the file does not hold this database's feed points: the four on the east side stand 2.4 um west of the
database's own (x 2,857.48 against 2,859.88 um for VDD), and the two on the south side 1 um (VDD) and 2 um (VSS)
west. Both sign-off's ir item and these maps used the file's
points. With the frozen outline of 14c7e02 the file's points are again the database's.

The figures of run F6b, for comparison (``make checks`` on its database, 60.04 mW of core cells):

.. code-block:: text

   IR VDD sign-off's feed points: 4.53 mV at 1.25 x full load, 0.38% of 1.2 V at FILLER_260_3086 (1844.64, 1349.46), within 2%
   IR VDD fed at the supply pads' bond pads: 5.74 mV at 1.25 x full load, 0.48% of 1.2 V at FILLER_260_3086 (1844.64, 1349.46), within 2%
   IR VSS sign-off's feed points: 3.94 mV at 1.25 x full load, 0.33% of 1.2 V at FILLER_211_2149 (1395.36, 1164.24), within 2%
   IR VSS fed at the supply pads' bond pads: 4.49 mV at 1.25 x full load, 0.37% of 1.2 V at FILLER_211_2149 (1395.36, 1164.24), within 2%

Each pixel is 5 um square and shows the worst drop of the cell pins in it, on a scale from 0 to the rail's worst drop.
Blue squares are the feed points, the green cross is the worst pin, and grey holds no cell pin (the SRAMs and the empty die).

Not checked
-----------

Only the typical corner was solved, as in sign-off's ir item.
The switching of the SRAMs' DOUT nets, which the power check estimates apart from the timer (0.005 mW at full load), is not in the cell table.
The resistance inside the pad cells is not known.
Current density was not judged.
The check was seen to fail on a voltage file with an unparsed line, on a feed file with no boxes, on a cell table that names a cell missing from the database, and on a limit tightened to 0.3%.
