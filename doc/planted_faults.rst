Planted faults
==============

CI plants faults in copies of the checkout and fails unless the project's own
checks catch every one of them. The faults are listed in
``tests/planted_faults.tsv``, one row each. ``scripts/planted_faults.py``
draws new rows from a seed, plants the fault of one row in a copy of the
checkout, and runs the check that is expected to catch it. The table is
committed before it is first run. Rows are only ever appended.

Every row names one line of one file and one operator from the fixed list
below. The operator applies to the code part of the line only, so comments,
strings, blank lines, compiler directives, assertions, ``$display`` calls and
declarations of parameters, types and genvars are never drawn. The simulation
models in ``rtl/sim/`` are not part of the design and are not drawn either.

Operators
---------

.. list-table::
   :header-rows: 1
   :widths: 12 24 48 16

   * - Kind
     - Operator
     - Change
     - Check
   * - rtl
     - ``eq_to_ne``
     - ``==`` becomes ``!=``
     - ``test``
   * - rtl
     - ``ne_to_eq``
     - ``!=`` becomes ``==``
     - ``test``
   * - rtl
     - ``lt_to_le``
     - ``<`` becomes ``<=``
     - ``test``
   * - rtl
     - ``le_to_lt``
     - a comparison ``<=`` becomes ``<``
     - ``test``
   * - rtl
     - ``gt_to_ge``
     - ``>`` becomes ``>=``
     - ``test``
   * - rtl
     - ``ge_to_gt``
     - ``>=`` becomes ``>``
     - ``test``
   * - rtl
     - ``and_to_or``
     - ``&&`` becomes ``||``
     - ``test``
   * - rtl
     - ``or_to_and``
     - ``||`` becomes ``&&``
     - ``test``
   * - rtl
     - ``plus_one_to_minus_one``
     - ``+ 1`` (or ``+ 1'b1``) becomes ``- 1``
     - ``test``
   * - rtl
     - ``constant_flipped``
     - ``1'b1`` and ``1'b0`` swap
     - ``test``
   * - rtl
     - ``not_removed``
     - a unary ``~`` is removed
     - ``test``
   * - rtl
     - ``if_negated``
     - ``if (c)`` becomes ``if (!(c))``
     - ``test``
   * - constraints
     - ``site_to_other_bank``
     - a ``LOCATE`` moves to a free pin of a bank at another VCCIO
     - ``pins``
   * - constraints
     - ``lvcmos25_to_lvcmos33``
     - ``IO_TYPE=LVCMOS25`` becomes ``LVCMOS33``
     - ``pins``
   * - constraints
     - ``lvcmos33_to_lvcmos25``
     - ``IO_TYPE=LVCMOS33`` becomes ``LVCMOS25``
     - ``pins``
   * - constraints
     - ``frequency_scaled``
     - a ``FREQUENCY`` is scaled by 4/5 (125 MHz becomes 100 MHz)
     - ``pins``
   * - flow
     - ``source_group_dropped``
     - one ``rtl/<folder>`` group leaves ``RTL_SOURCES`` in the Makefile
     - ``lint``
   * - flow
     - ``device_85k_to_25k``
     - ``--85k`` becomes ``--25k`` in ``flow/pack.sh``
     - ``pack``
   * - flow
     - ``package_to_csfbga285``
     - ``--package CABGA381`` becomes ``CSFBGA285`` in ``flow/pack.sh``
     - ``pack``

A ``<=`` is taken as a comparison when it is inside parentheses, brackets or
braces, or follows an ``=``, a ``?`` or another ``<=`` in the same statement.
Anything else, including a ``<=`` on a continuation line, is taken as a
non-blocking assignment and is left alone.

The two device operators change nextpnr's view of the part so that pins of the
constraint file no longer exist (nextpnr stops packing with "constrained to
pin ..., which does not exist for package"). The 25k part lacks five of the
sites in CABGA381 (``M5`` and four SDRAM pins), and CSFBGA285 lacks 51 of the
124 sites.
Changing ``--85k`` to ``--45k`` is not an operator, because every site exists
on the 45k part and ``--pack-only`` does not fail on over-use (126 block RAMs
of 108). Removing ``--speed 8``, ``-nowidelut`` or ``-Wall``, and changing
``PULLMODE`` or ``SLEWRATE``, are not operators either, because no check run
in CI would see them. ``flow/pnr.sh`` is run outside CI and is not drawn.

The checks are run in the copy with ``BUILD`` set to a fresh folder.

.. list-table::
   :header-rows: 1
   :widths: 12 48 28 12

   * - Check
     - Command
     - Build failure
     - Limit
   * - ``test``
     - ``make BUILD=$BUILD test``
     - a line starting ``FAIL build``
     - 2,400 s
   * - ``pins``
     - ``python3 scripts/check_pins.py``
     - none
     - 300 s
   * - ``lint``
     - ``make BUILD=$BUILD lint``
     - none
     - 900 s
   * - ``pack``
     - ``make BUILD=$BUILD IMAGE=firewall pack``
     - none
     - 2,400 s

Table rows
----------

The table is tab-separated with a header line.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Column
     - Contents
   * - ``id``
     - ``F001``, ``F002`` and so on, never reused
   * - ``kind``
     - ``rtl``, ``constraints`` or ``flow``
   * - ``file``
     - the file the line was drawn from
   * - ``operator``
     - one operator of the list above
   * - ``argument``
     - which match on the line (``1`` is the first) for RTL, the new site for
       ``site_to_other_bank``, the folder for ``source_group_dropped``, else ``-``
   * - ``check``
     - the check that must fail on the mutant
   * - ``seed``
     - the seed of the draw that added the row
   * - ``context``
     - scope and anchor, separated by `` | ``
   * - ``line``
     - the line's text with its white space collapsed
   * - ``note``
     - ``-``, or ``equivalent:`` followed by the reason

The scope is the enclosing module for RTL, the nearest comment for the
constraint file and the shell scripts, and the variable or target for the
Makefile. The anchor is the nearest preceding ``always``, ``assign``, ``if``,
``case`` or ``function`` line for RTL, the port name for constraints and the
first word of the line for flow files.

How a row follows its line
--------------------------

The line is looked up again every time a row is planted, in this order.

#. The same text in the row's own file. A text found more than once is narrowed
   to the hits with the row's scope, then to those with its whole context.
#. The same text in another file of the same kind, narrowed in the same way.
   This is a moved line.
#. A line of the same kind on which the operator still applies, in the row's
   scope, whose text and anchor are each at least 60 % similar to the row's
   (``difflib`` ratio), or a line of the row's own file at least 80 % similar.
   Candidates more than 0.05 below the best are dropped, and a tie is narrowed
   to the candidates with the row's whole context. This is a renamed or
   rewritten line.

Exactly one line must remain. The mutant is then planted there and the run
prints ``followed its line`` with the new place and text. Every followed row
should be read, because a similar neighbour can be taken for a deleted line.
No line, or more than one, is ``NOT FOUND`` and fails the run with the request
that the table be updated. The script never edits or removes a row.
``resolve`` does the lookup for every row without running a check.

What counts as caught
---------------------

Before any mutant, every check that the rows need is run on an unchanged
copy. A check that fails there proves nothing, so its rows are ``NOT RUN``.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Result
     - Meaning
     - Counts as
   * - ``caught``
     - the check exited non-zero on the mutant
     - passed
   * - ``MISSED``
     - the check passed on the mutant
     - failed
   * - ``NOT BUILT``
     - the check failed on a build error (``test`` only)
     - failed
   * - ``NOT FOUND``
     - the row's line could not be found once
     - failed
   * - ``TIMEOUT``
     - no result within the check's limit
     - failed
   * - ``NOT RUN``
     - the check fails on the unchanged checkout
     - failed
   * - ``equivalent``
     - the note marks the fault as shown equivalent
     - neither

The run ends with ``N passed, N failed`` and exits non-zero when any row is not
caught, when fewer than three rows are not marked equivalent, or when none of
those rows is of kind ``constraints`` or ``flow``.

Drawing more faults
-------------------

Draws are reproducible from the seed and the checked-out files, and they only
append. Kinds are taken in turn, so a draw of three with all three kinds adds
one row of each. Lines without a row are drawn first, and a line already in
the table is drawn again only with another operator or argument. A line that
cannot be found again unambiguously is skipped.

.. code-block:: sh

   scripts/planted_faults.py draw --count 3 --seed 2 --kinds rtl,constraints,flow
   scripts/planted_faults.py apply F004 /tmp/f004
   scripts/planted_faults.py run --jobs 2
   scripts/planted_faults.py run --rows F004,F005

A new draw is needed in three cases. A row that is ``NOT BUILT``, or whose
logic was deleted, is removed by hand with its reason in the commit, and one
row of the same kind is drawn with a new seed. A fault shown to be equivalent
keeps its row with ``equivalent:`` and the reason in the note, and another row
is drawn. ``scripts/test_planted_faults.sh`` checks the script on a scratch
copy with stand-in checks and a scratch table.

Faults planted by hand
----------------------

The drawn operators change one line, and no single line reaches the races
of a totals move (review row R41), because the move takes its set and way
from the bank's register and never from the hot tier. Two faults of several
lines are therefore planted by ``scripts/plant_move_races.sh SCRATCH``,
each in its own copy of the committed tree, where the cases of the row must
fail.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Fault
     - Change in the cold-tier unit
     - Cases that must fail
   * - ``drop_move``
     - a move whose context's hot sector is placed in the write-back buffer
       during the move places sector 2 as read, without the moved counts
     - ``meter_move_write_back_race``, ``meter_move_refetch``
   * - ``move_reads_sdram``
     - a move's read of sector 2 is never answered by the write-back buffer
     - ``meter_move_refetch``

The script exits non-zero when a plant's anchor is not found once, when a
case gives no result, or when a case that must fail passes. It is not part
of CI, since each plant builds both testbenches and runs every unit test of
``make test`` before the two cases.

The way search of a miss is planted by ``scripts/plant_way_search.sh
SCRATCH`` as ``lowest_way_only``. The search then ends at the first way
whose tag sector entry holds the key's low tag, as in the cold-tier unit of
commit 899703a, so a key that shares its low tag with a key in a lower way
allocates a second way. The fault drops an operand of ``||``, which no
operator does. ``vlan_tag_bits_pair`` and ``meter_vlan_tag_bits_pair`` must
fail, and the flush compare of each must find a set with two valid ways of
one key. The script exits non-zero otherwise, and it is not part of CI for
the same reason.
