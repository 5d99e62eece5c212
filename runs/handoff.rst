Hand-off views
==============

``make handoff`` gathers the views that a user of either level needs into one folder,
``build/handoff``, from the final layouts of the partition ``arda_port`` and the top ``arda_mlse``.
``make check-handoff`` reads the folder back. Neither is part of ``make ci`` or ``make signoff``.

Folder
------

The files of the flows are copied where they already exist, and only the top's abstract and timing
views and the constraints of each mode are written here. A file is made again only when a hash of
its level's layout files changes, so the hand-off never starts a layout stage. The hand-off stops
where a copied file is older than its level's final database, except the top's GDS: its merge runs
again only when its inputs change, so it is taken as current when the merge's own key holds the
hashes of the present DEF and of the partition's abstract and GDS.

.. list-table::
   :header-rows: 1

   * - view
     - partition
     - top
   * - GDS
     - ``arda_port.gds``, copied from the flow's GDS
     - ``arda_mlse.gds``, copied from the flow's merge, with the partition's layout inside
   * - abstract
     - ``arda_port.lef``, the one the top was built with
     - ``arda_mlse.lef``, written the same way, every used layer blocked over the die
   * - timing views
     - ``arda_port_SS.lib``, ``_TT``, ``_FF``, the ones the top was built with
     - ``arda_mlse_SS.lib``, ``_TT``, ``_FF``, one corner a session, with the partition's view of
       that corner
   * - netlist
     - ``arda_port.v``, the final netlist
     - ``arda_mlse.v``, the final netlist
   * - extracted wires
     - ``arda_port_SS.spef``, ``_TT``, ``_FF``: the partition's flow extracts again in each view's
       session, so each timing view comes with its own wires
     - ``arda_mlse.spef``: the top's flow extracts once, and the kit has one set of rules
   * - constraints
     - ``arda_port_func.sdc``, ``arda_port_shift.sdc``
     - ``arda_mlse_func.sdc``, ``arda_mlse_shift.sdc``

Both levels' timing views come from the functional constraints without their driving cells, so that
the clock port's driver is not counted into every arc. The constraints of each mode are written by
the timer from a session on the final layout, with the extracted wires and the SS and FF libraries,
that read the project's SDC. The budgets' reference pins are then resolved to the register clock
pins nearest the tree's mean arrival, and the files source nothing. The timer names the SS library
of each driving cell, and we take that name out, so the files serve every corner.

``manifest.csv`` lists every file with its level, the make target and script that wrote it, the
file it was copied or written from, its size and its SHA-256.

Read-back check
---------------

The check fails on a file that is missing, unlisted, empty or changed against the manifest, on a
GDS that cannot be read, whose top cell is not the level or, for the top, that lacks the partition's
layout, and on a constraint file that sources another file. It then runs one session per level and
corner, six in all, each under the run record, which stops at any object that a constraint names
and the design lacks:

- the netlist is linked with the kit's LEF and Liberty of that corner, the bank's views and, for the
  top, the partition's abstract and timing view of that corner from the folder;
- the extracted wires are read, and every driver whose net has a load must be annotated;
- the constraints of both modes are read, each into its own mode, and must create a clock;
- the level's own abstract and timing view are read, and their signal pins must be the netlist's
  ports.

A session that crashes, times out after 30 minutes or does not print its closing ``PASS`` line fails
the check, after every session has run. ``HANDOFF_CHECK_FOLDER`` points the check at another copy of
the folder.

Result
------

The folder was built from the partition's final database of 14:46 UTC and the top's of 15:55 UTC,
whose DEF is the one that the top's GDS was merged from at 15:29. It holds 1.0 GB. On it the check
passes:

.. code-block:: text

   manifest: 20 files, 20 expected
   gds arda_mlse.gds: 279 cells, top arda_mlse
   gds arda_port.gds: 228 cells, top arda_port
   manifest check PASS
   linked arda_port: 139052 cells, 533 ports at SS
   parasitics: 0 driven nets unannotated, 556 drivers without a load (556 CON)
   constraints func: 3 clocks
   constraints shift: 2 clocks
   PASS arda_port SS
   linked arda_mlse: 4546352 cells, 1756 ports at SS
   parasitics: 0 driven nets unannotated, 578 drivers without a load (2 Y, 576 rd_out[*])
   constraints func: 18 clocks
   constraints shift: 19 clocks
   PASS arda_mlse SS
   handoff check PASS: build/handoff

TT and FF read the same. The drivers without a load have no wire, so nothing to annotate: in the
partition the unused carry outputs of full adders, at the top the unread data bits 110 to 127 of
the 32 banks and two cell outputs (pin ``Y``). The whole check took 45 s on two threads, with at
most 2.1 GB a session and 3 GB for reading the top's GDS.

``make check-handoff-test`` runs the check on copies of the folder, each with one fault, and passes
only if the check fails every one with the expected finding:

.. list-table::
   :header-rows: 1

   * - fault
     - what the check printed
   * - partition's SS wires cut to half their length
     - ``FAIL arda_port_SS.spef has 38664565 bytes, the manifest 77329130``, and the SS session stops
       at a syntax error at the end of the file
   * - a false path to ``u_port0/scan_in_missing[0]`` added to the top's shift constraints, with the
       manifest updated
     - ``manifest check PASS``, then each top session stops at ``pin 'u_port0/scan_in_missing[0]'
       not found``
   * - top's TT timing view removed
     - ``FAIL arda_mlse_TT.lib is missing`` and ``FAIL arda_mlse TT: arda_mlse_TT.lib is missing or
       empty``
   * - pin ``core_rst_n`` of the top's abstract renamed, with the manifest updated
     - ``FAIL arda_mlse SS: arda_mlse.lef: 1 pins not in the netlist (core_reset_n), 1 ports without
       a pin (core_rst_n)``
   * - ``source /opt/signoff/sdc.tcl`` added to the partition's functional constraints
     - ``FAIL arda_port_func.sdc line 2157 reads another file``

It ended ``5 passed, 0 failed`` after 3 min 43 s.

Layouts of release 1.1
----------------------

On the layouts of commit 794b9c1 (partition 176.58 x 88.29 um, die 758.244 x 401.460 um),
``make handoff check-handoff`` wrote the 20 files of the manifest and read them back in 1 min 6 s::

    manifest: 20 files, 20 expected
    manifest check PASS
    PASS arda_port SS
    PASS arda_port TT
    PASS arda_port FF
    PASS arda_mlse SS
    PASS arda_mlse TT
    PASS arda_mlse FF
    handoff check PASS: build/handoff

Open
----

- The timing views leave out path exceptions with ``-through`` or ``-to``, which the writer warns
  may make them too tight. The partition's views, which the top was built with, do the same.
- The top's timing views rest on the bank's typical-only view at every corner.
- The check reads the GDS but does not compare it with the abstract or the netlist, and nothing
  reads the top's own abstract and timing views beyond the pin comparison.
