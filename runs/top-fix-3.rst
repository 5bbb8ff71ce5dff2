M4.W.3 at the tops, third attempt: the memories as black boxes
==============================================================

The first two attempts at the tops' M4.W.3 markers (top-fix1 and top-fix2,
``runs/top-fix-1.rst``) drew the memories' pins into our own GDS. This one
left the layout and the GDS as they were and changed only the sign-off
configuration. The sign-off help on levels says that a memory inside a
hardened block needs its ``[[macro]]`` at both levels, and that a black box
needs ``lef``, ``lib`` and ``model`` and no ``gds``. Until now every memory
entry gave ``model`` alone.

Change
------

Each memory entry (``fakeregfile_128x64``, ``fakeregfile_64x64``,
``fakeram_256x128``) in the slice's, the engine's and the tops' shared
configuration now names the kit's LEF and Liberty through ``$FLOW_HOME``
besides its model::

    [[macro]]
    name = "fakeram_256x128"
    lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
    lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
    model = ["tb/macros/fakeram_256x128.v"]

Each level was then run with ``signoff run signoff/LEVEL.toml --only
macros,drc,lvs --out build/so-m4w3-LEVEL`` (sign-off 1.6d) on the layouts of
release-2's sources, one at a time.

Result
------

.. list-table::
   :header-rows: 1

   * - Level
     - macros
     - lvs
     - drc
     - M4.W.3, release-2
     - M4.W.3, top-fix3
   * - gsch_slice
     - PASS, 11 items
     - PASS
     - PASS
     - 0
     - 0
   * - gsch_engine
     - PASS, 7 items
     - PASS
     - PASS
     - 0
     - 0
   * - gsch_top
     - PASS, 11 items
     - PASS
     - OPEN
     - 2,064
     - 2,064
   * - gsch_top-rev2
     - PASS, 11 items
     - PASS
     - OPEN
     - 1,507
     - 1,507

The markers stay, at the same places. The partitions' items are the same as
in release-2 (``lef/``, ``liberty/``, ``model/`` and ``supply/`` of each
memory placed there), so sign-off had already taken the kit's views from the
layout, and the new keys change nothing that it judges. At the tops the
macros check notes "fakeregfile_128x64 is not placed at this level, so its
views were not compared", and the same for the other two memories. The drc
check notes black boxes ("taken as their LEF pins") at the slice and the
engine, and none at either top.

Sign-off draws a black box's LEF pins for each instance of it that the
level's own DEF places. At a top the DEF places the two partitions, not the
memories inside them, so no memory pin is drawn whatever the configuration
gives, and the M4 enclosures of the partitions' grid vias over the
memories' supply pins stand alone in the partitions' GDS. The layout and the
GDS stay as they are, since this rule is judged where the memories' pins
are drawn and the design is not reshaped to suit the command.

Both rows in ``signoff/pending`` stay, naming the three attempts. The
configuration keeps the new keys, which are what a black box needs by the
sign-off help, and the whole sign-offs of release 1.1 run with them. ``make
check-blackbox-markers`` and ``make check-blackbox-markers-rev2`` still stand
in for the rule.
