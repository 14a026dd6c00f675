==========================================================
Own checks of release 1.2 on 1.1's database and bad inputs
==========================================================

Release 1.2 has three targets that ``signoff`` does not compute: the hold
buffers that end at scan inputs, the number of SLVT cells and the scan chain
length. Each has its own check under ``checks/``, which prints one line with
the figure, its limit and PASS or FAIL, writes it to ``CHECK_FIGURES`` and
exits non-zero on a miss or on anything it can't read. Each was run as an ORFS
``run`` step with ``FLOW_VARIANT=eco1``, so on the final database of release
1.1 (``6_final.odb`` of the release run's build at ``10bf9dd``), and then on
bad inputs. The frozen start of release 1.2 was written from the same
database and read by ``signoff``.

The runs took the form::

    make --no-print-directory -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk \
        WORK_HOME=build/flow FLOW_VARIANT=eco1 NUM_CORES=4 run \
        RUN_SCRIPT=checks/scan_hold_buffers.tcl RUN_LOG_NAME_STEM=check_scan_hold_buffers \
        CHECK_FIGURES=... SCAN_HOLD_CHECK_DB=... SCAN_HOLD_LIMIT=...

with ``LOG_DIR``, ``REPORTS_DIR`` and ``OBJECTS_DIR`` set outside the build
folder, so that nothing of the release build was written. Each check reads
``$RESULTS_DIR/6_final.odb`` unless its database variable is set
(``SCAN_HOLD_CHECK_DB``, ``SLVT_COUNT_CHECK_DB``, ``SCAN_LENGTH_CHECK_DB``).
A limit on the command line (``SCAN_HOLD_LIMIT``, ``SLVT_COUNT_LIMIT``,
``SCAN_LENGTH_LIMIT_MM``) may only be tighter than the release's target.

Hold buffers at scan inputs
===========================

A hold buffer is a buffer that the resizer's hold repair named ``hold<N>``.
The resizer puts the buffer in the hierarchy of the net that it splits, so
1,057 of the 7,673 hold buffers of 1.1 have a name such as
``u_set_store/hold31892``, and the check matches the name after the last
slash. Every one of the 7,673 is a ``BUFx2_ASAP7_75t_R``, and no
``BUFx2_ASAP7_75t_R`` has another name. The 435 cells that the clock allowance
ECO added are all among them (83 at the top, 352 in the hierarchy), since the
ECO repairs hold with the same command.

From each hold buffer the check follows the output through further buffers.
It counts the buffer at scan inputs when it reaches the ``SI`` pin of a scan
flop, at data inputs when it reaches a flop's ``D`` pin and no ``SI`` pin, and
elsewhere otherwise (logic, SRAM pins, ports). A scan buffer is within a leaf
when the clock net on the ``CLK`` pin of the flop or lockup latch that
launches into it (back through buffers) is the one on the capturing flop's
``CLK`` pin. On 1.1's final database::

    scan_hold_buffers      5673 against 1500 (4962 within a leaf, 686 across leaves, 25 from a scan port; 889 at data inputs, 1111 elsewhere; 7673 hold buffers; 6_final.odb)  FAIL

This is the expected failure. On 1.0's final database the check gives 5,657,
so the ECO added 16 buffers that count here. Each of them lies on a net that
feeds logic as well as a scan input.

The census of the hold buffer record (``runs/hold_census/buffers.tcl``)
matched ``hold*`` against the whole instance name, so it saw only the 6,533
buffers at the top of the hierarchy and missed the 705 inside it (1.0's tree
database of this build has 7,238).
None of those 705 reaches a scan input, so its 5,636 at scan inputs stands.
Following through hold buffers alone, as the census did, the check's logic
gives exactly 5,636 on 1.0's ``4_cts.odb`` and on its ``6_final.odb``.
Following through every buffer adds 21, of which 17 sit between a
``scan_in`` port and its input buffer and 4 before a ``rebuffer`` cell on a
link across leaves.

SLVT count
==========

The count takes every standard cell whose master ends in
``_ASAP7_75t_SL``, with taps, fill and decaps apart as in the SLVT share
check::

    slvt_count             6992 against 6992 (5.8% of 120951 cells; 133201 taps and fill apart, 6770 of them SLVT; 6_final.odb)  PASS

This is 1.1's figure of 6,992 in the release record. 1.0's final database
gives 6,992 too, since the ECO added only RVT buffers.

Scan chain length
=================

The tree stage's chain order (``flow/scan_restitch.tcl``) gives the length of
the chains as the sum of the Manhattan distances between the placement origins
of consecutive flops of a chain, lockup latches and the scan ports left out.
The check traces each chain on the database from ``scan_in[i]`` through
buffers, ``SI`` to ``QN``, lockup latches and the output gate to
``scan_out[i]``, fails when a chain forks, stops, ends at another port or
reaches a flop twice, and sums the same distances::

    scan_chain_length      17.071 mm against 17.1 (17071 um in 8 chains of 6315 flops, um by chain 1529 1666 1915 1868 2160 2482 2346 3106; 6_final.odb)  PASS

The tree stage of the release run reported the same 17,071 um
(``[INFO FLW-0932] ... length 11596 um before and 17071 um after``), and 1.0's
final database gives the same figure. The 6,315 flops match the chain report (five chains of 789 and
three of 790).

Bad inputs
==========

The missing database is a path that does not exist. The unreadable one is
4 kB of random bytes. The cut chain is a copy of 1.1's final database with
the ``SI`` pin of the 401st flop of chain 3 disconnected.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - Check
     - Input
     - Result
   * - scan_hold_buffers
     - 1.1's final database
     - FAIL, 5673 against 1500, exit 1
   * - scan_hold_buffers
     - no database
     - FAIL, ``could not run: no database .../eco1/7_final.odb``, exit 1
   * - scan_hold_buffers
     - unreadable database
     - FAIL, ``could not run: database file is not an OpenDB Database``,
       exit 1
   * - scan_hold_buffers
     - ``SCAN_HOLD_LIMIT=1000``
     - FAIL, 5673 against 1000, exit 1
   * - scan_hold_buffers
     - ``SCAN_HOLD_LIMIT=6000``
     - FAIL, ``could not run: SCAN_HOLD_LIMIT = 6000 is not a count tighter
       than 1500``, exit 1
   * - scan_hold_buffers
     - ``SCAN_HOLD_LIMIT=1,500``
     - FAIL, ``could not run``, exit 1
   * - scan_hold_buffers
     - 1.0's floorplan database
     - FAIL, ``could not run: no hold buffer``, exit 1
   * - slvt_count
     - 1.1's final database
     - PASS, 6992 against 6992, exit 0
   * - slvt_count
     - no database
     - FAIL, ``could not run: no database``, exit 1
   * - slvt_count
     - unreadable database
     - FAIL, ``could not run: database file is not an OpenDB Database``,
       exit 1
   * - slvt_count
     - ``SLVT_COUNT_LIMIT=6991``
     - FAIL, 6992 against 6991, exit 1
   * - slvt_count
     - ``SLVT_COUNT_LIMIT=7000``
     - FAIL, ``could not run``, not tighter than 6992, exit 1
   * - slvt_count
     - ``SLVT_COUNT_LIMIT=6992.5``
     - FAIL, ``could not run``, exit 1
   * - scan_chain_length
     - 1.1's final database
     - PASS, 17.071 mm against 17.1, exit 0
   * - scan_chain_length
     - no database
     - FAIL, ``could not run: no database``, exit 1
   * - scan_chain_length
     - unreadable database
     - FAIL, ``could not run: database file is not an OpenDB Database``,
       exit 1
   * - scan_chain_length
     - ``SCAN_LENGTH_LIMIT_MM=17.0``
     - FAIL, 17.071 mm against 17.0, exit 1
   * - scan_chain_length
     - ``SCAN_LENGTH_LIMIT_MM=18``
     - FAIL, ``could not run``, not tighter than 17.1, exit 1
   * - scan_chain_length
     - ``SCAN_LENGTH_LIMIT_MM=17.1mm``
     - FAIL, ``could not run``, exit 1
   * - scan_chain_length
     - chain 3 cut at its 401st flop
     - FAIL, ``could not run: chain 3 forks or stops after
       u_basis/context_regs\[1\].slot_regs\[2\].value\[35\]$_DFFE_PP_ (0
       successors)``, exit 1
   * - scan_chain_length
     - 1.0's floorplan database (no chains yet)
     - FAIL, ``chain 0 forks or stops after its scan input``, exit 1

In every failing case ``make`` ended with exit 2 on the script's exit 1.

Frozen start
============

``flow/frozen_start/write_start.tcl`` reads 1.1's final database
(``FROZEN_START_DB``, by default ``build/flow/results/asap7/halfmoon_dpd/eco1/6_final.odb``)
and writes ``flow/frozen_start/halfmoon_dpd_1.1.def``: the die, the 1,590
rows, the five SRAMs and the 460 pins with their nets, shapes, layers and
placement, the M9 supply pins included. It has no standard cells, wires,
special wires, tracks or vias. Its pins and rows are line for line those of
the release run's ``6_final.def``.

A first version without the SRAMs was refused. ``signoff``'s frozen check
writes a netlist of its start even when only pins and outline are kept, and
stops when that netlist holds no cell::

    ERROR frozen       0 of 1 items passed, 94 s
            error run: .../frozen/start.v holds no cell in halfmoon_dpd

With the five SRAMs kept as fixed components, a copy of the 1.1 sign-off
configuration with the ``[frozen]`` start set to the DEF and
``keep = ["pins", "pin_order", "outline"]``, run with ``signoff run ...
--only frozen --out build/signoff/frozen_start_test`` on 1.1's final
database, passed::

    PASS  frozen       3 of 3 items passed, 172 s
    SIGNOFF PARTIAL frozen_start_test (not signed off): 1 passed; not run: ...

Its figures are ``cells_added`` 120,951 and ``nets_rerouted`` 121,430 against
this start, with nothing removed, resized or moved. A copy of the DEF with
``cap_out_data[5]`` moved 0.144 um up failed, as it should::

    FAIL  frozen       2 of 3 items passed, 156 s
            fail pins: 1 changes: cap_out_data[5] (was M4 216.07 107.712 216.27 107.736, is M4 216.07 107.568 216.27 107.592)

Not run
=======

* None of the three checks has run on a database of release 1.2, which does
  not exist yet, and ``scan_hold_buffers`` has not been seen to pass on any
  real database.
* The checks were run through the flow's ``run`` target by hand. No make
  target of the repository runs them yet.
* The frozen start was read only by ``--only frozen`` with 1.1's configuration.
  The release 1.2 configuration has not been run with it.
