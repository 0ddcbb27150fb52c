Stage stamps on a whole build
=============================

Each stage of the Makefile has a stamp under ``stamps/`` in the build
folder. It holds one SHA-256 per input file of the stage, the previous
stage's database among them, and one of the stage's own sections of the
setup file. The stamp is rewritten only when this list changes, and make
redoes a stage when its stamp is newer than its output. Up to 61c0df5 each
line also carried the path as written, so the same build named by another
path (another ``BUILD_DIR`` spelling or a linked folder) looked changed from
the floorplan on, as seen in the second sign-off of The clean run. Since
17ff01f the stamps hold the hashes alone.

The test
--------

``make stamp-test BUILD_DIR=<folder>`` (``scripts/stamp_test.sh``) runs on
a fully built folder and only reads it. It stops with ``STAMP TEST FAIL``
when a tool it uses is missing, when the folder is missing, or when one of
the ten stamps or outputs of ``gds-eco`` and ``views`` is missing. It then
works in scratch folders under ``/tmp``, each with the stamps copied with
their dates, a log folder of its own and links to every other file of the
build:

* Case 1 runs ``make gds-eco views`` with ``BUILD_DIR`` a link to such a
  folder. It passes when make exits with 0, no stage is started, no stage
  reports changed inputs and no stamp differs from the build's in content
  or date.
* Case 2 copies the tracked files of the checkout, appends a comment line to
  ``flow/finish.tcl`` and runs ``make gds-eco views`` there. It passes when
  only the ``final`` stamp is rewritten and ``final`` is the first stage that
  make starts. ``make -n gds-eco views -o 5_route.odb`` must then list
  ``final``, ``eco``, ``gds_eco`` and ``views``.
* Last, the names, sizes and dates of every file in the build must be as
  they were before the test.

make exports ``BUILD_DIR``, so a stage started by mistake would write
through the links into the build. The test therefore puts stand-ins for
``openroad``, ``yosys`` and ``klayout`` on the command line and first in
``PATH``, and they refuse every stage command. ``make -n`` alone cannot show
which stages would run, because every stamp depends on ``FORCE`` and a dry
run takes them all as rewritten. On this build it listed all thirteen stage
commands from ``synth`` to ``views_shift``. The stamp recipes are therefore
run for real on the scratch folder, and ``make -n`` is used only for the
stages after the changed one.

On the build of 17ff01f
-----------------------

The folder was the one written by ``make signoff THREADS=8`` at 17ff01f,
which redid every stage and ended with ``SIGNOFF PASS tarija_gpm: 30
passed``. The test ran from a clone at the same flow files and took 2 s::

    case 1: make gds-eco views BUILD_DIR=/tmp/stamp_test.1mrD5E/other
        (make printed nothing)
    case 1: exit status 0, inputs changed: none, stages started: none, stamps rewritten: none
    case 1: PASS
    case 2: a comment appended to flow/finish.tcl, make gds-eco views BUILD_DIR=/tmp/stamp_test.1mrD5E/changed
        final: inputs changed
        final: running
        stamp test: openroad refused, a stage was started
    case 2: exit status 2, inputs changed: final, stages started: final, stamps rewritten: final
    case 2: make -n gds-eco views -o 5_route.odb, exit status 0, stages: final eco gds_eco views
    case 2: PASS
    build: 105 entries, sizes and dates unchanged
    STAMP TEST PASS

The hashes and dates of the build's ten stamps were compared before and
after both runs of this record and had not changed, and no file of the
build was newer than the start of the test.

On the Makefile of 61c0df5
--------------------------

The build's stamps hold hashes alone, so the old Makefile would take every
stamp for changed under any path. To give it a build of its own format, we
cloned 61c0df5 into a scratch folder, linked its ``build/`` to a scratch copy
of the build (copied stamps, links to the rest) and ran its own stamp rules
there, with every stage output held by ``-o`` so that no stage could run.
Each stamp was then given the date of the build's stamp. The rewritten
stamps carry the same hashes line by line, with the paths beside them. In
that clone, ``make gds-eco views`` under the same spelling
(``build/tarija_gpm``) printed nothing. The test, run from the clone with
``BUILD_DIR=build/tarija_gpm``, failed as it should::

    case 1: make gds-eco views BUILD_DIR=/tmp/stamp_test.gXINr4/other
        floorplan: inputs changed
        floorplan: running
        stamp test: openroad refused, a stage was started
    case 1: exit status 2, inputs changed: floorplan, stages started: floorplan, stamps rewritten: floorplan
    case 1: FAIL
    ...
    case 2: FAIL, expected only the final stamp rewritten, final started first, and make -n to list final eco gds_eco views
    build: 39 entries, sizes and dates unchanged
    STAMP TEST FAIL: case1 case2

The synthesis stamp names only files of the checkout, so the floorplan stamp
is the first one with a path in the build folder. Case 2 failed for the
same reason, since make started the floorplan before it reached ``final``.
The test also stopped with ``no build folder``, ``no stamp .../stamps/eco``
and ``sha256sum not installed`` on a missing folder, a copy without the
ECO stamp and a ``PATH`` without ``sha256sum``.

Not checked
-----------

* No stage was run. Whether the stages after ``final`` are really redone
  depends on whether the new ``6_final.odb`` differs in content. The test
  shows only that make takes them up in order.
* Case 1 runs make from the checkout the test is started from. A build made
  from other flow files fails case 1 and lists the stages whose inputs
  differ.
* Only the stages of ``gds-eco`` and ``views`` are covered. ``gds``
  (``6_final.gds``) and the targets that read the views are not.
