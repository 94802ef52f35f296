Release 1.0 rebuilt from a clean checkout (run C1)
===================================================

Run C1 rebuilt both levels of release 1.0 from a clean clone of ``v1.0`` (c48325f) into an empty build folder, with
an empty ``HOME``, and compared the result with run R1, whose top had been taken on from run N2's build folder:

.. code-block:: text

   make final-plane handoff-plane
   make final-top handoff-top
   scripts/handoff_check.sh

Stage times on this machine, with other runs beside it (four threads a stage, eight in detailed routing):

==========================================  ===========
Stage                                       Ended after
==========================================  ===========
Partition to GDS and views                  29 min
Top synthesis                               30 min
Top global placement                        56 min
Top clock tree and repair                   1 h 15 min
Top global route                            2 h 0 min
Top detailed route (two passes)             2 h 56 min
Top final database and GDS                  3 h 6 min
Top views                                   3 h 17 min
==========================================  ===========

Result
------

The top's global route repeats run N2's figures (overflow 269, setup -671.4 ps at SS), and its detailed route
leaves the same 27,484 violations. The top's ``final.odb`` is byte-identical to run R1's.

=====================================  ==============================  ==============================
View                                   ``rlb_plane``                   ``amur_rlb``
=====================================  ==============================  ==============================
Verilog netlist                        identical                       identical
LEF abstract                           identical                       identical
Liberty at SS, TT and FF               identical                       identical
SDC, functional and shift modes        identical                       identical
GDS                                    identical but for its dates     identical but for its dates
SPEF                                   identical but for its date      identical but for its date
=====================================  ==============================  ==============================

The GDS comparison dropped the date fields of the library and structure records; every other record matched
(3,961,617 records for the partition, 30,408,364 for the top).

Load check
----------

The partition's views, the top's netlist with the partition's Liberty and LEF, the top's LEF and GDS all loaded
with no warning. The top's two SDC views failed:

.. code-block:: text

   handoff_check: amur_rlb.func.sdc FAIL, the constraints read back differ from the project's
   handoff_check: amur_rlb.shift.sdc FAIL, the constraints read back differ from the project's

No line was missing on either side. The check compares the constraints that OpenSTA writes back after reading the
view with those it wrote from the project's files in the session that made the view, and ``write_sdc`` listed the
SRAMs' two derates in a different order in the two sessions. The check now compares the lines in sorted order
(701001b), since each line names its own objects. With that, every session passes and the script ends with
``handoff_check: every view loaded``. Changing the core clock's period in the top's functional view to 999 ps
still fails it:

.. code-block:: text

   project only: create_clock -name core_clk -period 853.0000 [get_ports {core_clk}]
   read back only: create_clock -name core_clk -period 999.0000 [get_ports {core_clk}]

The sign-off runs of release 1.0 were not repeated on run C1's views: they are the same files.
