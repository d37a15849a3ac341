coverage-01: coverage of every configuration with no exclusion
==============================================================

The shared sign-off configuration excluded from coverage every line of the
register file whose code contains ``if (!request_seen)``. That text matched
5 points: the PERFORM branch taken when the request is low, which no input
reaches, and the HIST_WAIT and ACKNOWLEDGE lines of the same form, which the
bench reaches. A bench that stopped reaching either of those would not have
moved the figure, which read 100% of lines and branches in every record
from signoff-02 to signoff-15.

Naming the PERFORM line alone
-----------------------------

The sign-off command's help gives an exclusion's text as part of a line of
``coverage/uncovered.txt``, whose lines read file:line, module, kind and
code, separated by tabs. On release 1.0's configuration, with the coverage
check alone (``signoff run CONFIG --only coverage``) on commit 74b9954's
sources, these texts were tried in place of the shared one:

.. list-table::
   :header-rows: 1

   * - Text
     - Result
   * - ``rtl/register_file.sv:103``
     - matches 0 points, the check fails
   * - ``register_file.sv:103``
     - matches 0 points, the check fails
   * - ``103``
     - matches 0 points, the check fails
   * - ``elsif`` and the code joined by a tab
     - matches 0 points, the check fails
   * - the code as a regular expression ending in ``$``
     - matches 0 points, the check fails
   * - the code after a ``*`` wildcard
     - matches 0 points, the check fails
   * - the code with a trailing newline
     - matches the same 5 points as the code alone

The command matches the text against a line's code alone. Every text of the
PERFORM line's code, ``if (!request_seen)``, is also part of the
ACKNOWLEDGE line (``if (!request_seen) begin``) and the HIST_WAIT line
(``end else if (!request_seen)``), so no exclusion can name it alone, and
none of the sign-off's settings names a file or line. Commit 937f4a0 took the
exclusion out of every configuration, and commit a351a08 names the line by
file and line in ``signoff/uncovered/NAME.txt`` for each configuration, with
``make coverage-uncovered`` holding the sign-off's list of lines not
covered to exactly that line (its bad case adds the HIST_WAIT line and
fails).

Runs
----

Each configuration's coverage check ran alone on the files of commit
937f4a0 (``signoff run signoff/NAME.toml --only coverage -j 3``, three side
by side, 95 to 339 s each). Every one passed, and in each the list of lines
not covered held the PERFORM line alone, which ``make coverage-uncovered``
then passed against the committed list:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sources
     - Lines
     - Branches
     - Line not covered
   * - ``tone_engine``, ``tone_engine_1200``
     - release 1.0
     - 99.509% (405 of 407)
     - 99.310% (144 of 145)
     - ``rtl/register_file.sv:103``
   * - ``tone_engine_eco1``, ``tone_engine_2to1``
     - revision 2
     - 99.543% (436 of 438)
     - 99.390% (163 of 164)
     - ``build/eco1/source/rtl/register_file.sv:108``
   * - ``tone_engine_2to1_eco2``
     - revision 3
     - 99.551% (443 of 445)
     - 99.401% (166 of 167)
     - ``build/2to1_eco2/source/rtl/register_file.sv:108``
   * - ``tone_engine_lp``, ``tone_engine_compact``, ``_compact_b``,
       ``_compact_c``
     - the power recovery
     - 99.556% (448 of 450)
     - 99.398% (165 of 166)
     - ``build/lp/source/rtl/register_file.sv:108``
   * - ``tone_engine_2to1_b``
     - the respin with ``eco/ack1``
     - 99.562% (455 of 457)
     - 99.415% (170 of 171)
     - ``build/2to1_b/source/rtl/register_file.sv:116``

The respin's figures come from its whole sign-off run, signoff-16. The
line counted as not covered is the PERFORM line and its body (two lines),
and the branch is its ``if``. The HIST_WAIT and ACKNOWLEDGE lines are
covered in every configuration, so none needed a new test.

What stays open
---------------

- The sign-off command cannot exclude the PERFORM line alone, so the figure
  carries it as not covered; the project's own check holds the list of
  lines not covered in its place. The older records' 100% stand as they
  were written, with the old exclusion.
