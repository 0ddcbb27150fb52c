Speed grade report: release 1.1 at 769 ps
=========================================

Before any build of the 1.30 GHz grade, release 1.1's routed database was
timed at 769 ps, with no repair, to find which paths fail, by how much, and
how many cells the SLVT budget must cover.

What was run
------------

* ``scripts/grade_report.tcl`` with ``DESIGN=tarija_gpm_1300mhz`` (the grade's
  setup gives the period), on the database that sign-off read in the release
  1.1 run (``6_eco.odb`` of commit 4796abc, built by ``make signoff
  THREADS=8`` from an empty build) and sign-off's own extracted SS
  parasitics of that run. It reads the functional constraints of the
  project at the grade's period, times recovery and removal as sign-off
  does, and puts every failing setup endpoint into a class by unit and
  register group (the four lanes together) and by the start of its worst
  path where that is a port.
* The same script at 842 ps (``DESIGN=tarija_gpm``) as a control: worst
  setup slack +16.9 ps on ``res_ready`` to ``u_ports.skid_entry1[55]``, which
  is sign-off's figure for release 1.1 (``runs/signoff.csv``).
* ``signoff run signoff/tarija_gpm_1300mhz.toml --only slack,clocks -j 4``
  on the same database (linked into the grade's build folder as
  ``release_1_1.odb``), so that sign-off extracted and timed it itself at
  769 ps. Its line::

    FAIL  slack        44 of 45 items passed, 214 s
          fail setup/func/SS: -0.056093 ns (at least 0), res_ready to u_ports.skid_entry1[55]$_DFFE_PP_/D; 672 of 19236 endpoints miss, by 11.92 ns in all

  Hold at FF does not move with the period, and the shift mode's clocks stay
  at 10 ns; neither was reported again.

Failing endpoints by class
--------------------------

Functional mode, SS, 5% OCV, 25 ps uncertainty, 769 ps. The script finds the
same 672 endpoints and -11.92 ns in all as sign-off. "Path cells" are the
cells on the worst path of each endpoint of the class, counted once;
"cone cells" are all cells in the fan-in cones of those endpoints back to
registers and ports.

============================================ ========= ======== ========== ======== ========
class (endpoint group, start)                endpoints worst    total      path     cone
                                                       (ps)     (ps)       cells    cells
============================================ ========= ======== ========== ======== ========
result skid entries, from ``res_ready``      118       -56.1    -3366.9    373      673
lane vertical filter sums                    172       -51.2    -3584.3    2547     21355
lane horizontal filter sums                  78        -50.2    -1203.2    1079     9579
lane weighted sums                           25        -45.4    -634.7     288      6547
lane horizontal carries                      26        -45.3    -280.9     415      5306
lane vertical carries                        23        -35.6    -303.6     386      5843
lane clock gate enables                      37        -35.1    -756.8     102      175
lane window select                           8         -33.4    -133.3     59       604
lane prediction                              7         -32.1    -113.4     52       258
lane row buffer columns                      4         -27.4    -69.6      49       390
sequencer best cost                          1         -26.0    -26.0      16       1550
result output register, from ``res_ready``   15        -21.9    -100.2     54       181
sequencer increments                         13        -21.8    -84.7      71       1637
reference queue, from ``ref_*``              136       -18.3    -1178.4    476      627
job queue, from ``job_*``                    1         -13.9    -13.9      9        62
loader issue registers                       8         -12.8    -74.3      33       62
============================================ ========= ======== ========== ======== ========

Over all classes: 5,420 cells on the failing paths (5.9% of the 91,368
logic cells) and 42,201 in their fan-in cones (46.2%). Release 1.1 has 357
SLVT cells (0.39%).

What it shows
-------------

* Far fewer endpoints fail than the plan's budget assumed (about 500 a class
  of filter sums): 672 in all, since only endpoints with less than 73 ps of
  slack at 842 ps fail. Every class misses by at most 56.1 ps.
* SLVT budget. The cap of 28% is 25,583 cells. The lane pipeline flops
  (6,012 scan flops, the first lever) and every cell on a failing path
  together make about 11,800 cells, 12.9%: the levers fit within the cap
  even if every failing path went wholly to SLVT. The fan-in cones (46%) do
  not fit, which rules out SLVT in the lanes' synthesis, as the plan said.
* The worst class is the result skid buffer's load enable from
  ``res_ready``. Its worst path counts from the port at 617.9 ps (the mean
  arrival plus the 340 ps budget), runs through the input buffer, six gates,
  two buffers to a fan-out of 51 and two gates into the skid flop, 390.5 ps
  in all, and the skid flop's clock arrives 40 ps before the mean. It needs
  56.1 ps. At SS, SLVT cells are 17 to 19% faster, which gives about 60 to
  65 ps on this path if all of it is SLVT: the plan's estimate, which the
  report confirms. It is therefore closable by the levers, with little to
  spare, and the RTL stays release 1.1's unless the grade's own runs show
  otherwise.
* The lane classes (filter sums, carries, weighted sums) need 35 to 51 ps
  from paths of about 15 cells, which the SLVT flops (about 19 ps of clock
  to output and setup) and SLVT on half the path cells cover.

Weaknesses of the report: the path cells come from each endpoint's single
worst path, so a class whose second paths also fail needs more; the classes
follow register names, so a group whose name is a prefix of another
(``u_loader.u`` for the issue registers) is named by its prefix.

Generated figures: the tables above are from ``build/report/g769/classes.tsv``
of this run, copied by hand into this record.
