Run r20: a clean make signoff of the netlist patch, not finished
================================================================

Run r20 is one ``make signoff THREADS=8`` in a fresh clone of commit
``57ed17a`` (sources of ``249f41b``), with ``build/`` a link to an empty
cache folder and the sign-off command's reference folder linked beside the
clone. It started at 00:02 UTC, beside run r18, which was left at the lowest
scheduling priority.

Release 1.0's partition and the ECO's stages were rebuilt first. Release
1.0's partition databases are byte for byte run r18's, and the change list,
the ECO and final databases, the final netlist and DEF of the ECO are byte
for byte run r19's (``md5sum``).

.. list-table:: Stage times (s, 8 threads)
   :header-rows: 1

   * - Level
     - Stage times
   * - partition, release 1.0
     - synthesis 97, global placement 133, tree 71, global routing 104,
       detailed routing 956, ECO 672, final 44
   * - partition, ECO
     - synthesis of the patched RTL 85, RTL comparison 66, change list 16,
       ``eco_function`` 304, final 51, GDS 4
   * - top, release 1.0
     - synthesis 44, global placement 289, tree 528, global routing 813,
       detailed routing 4,715; its ECO stage (3,319 s in run r17) was
       running when the session ended

The run was stopped by the end of the session, in the top's release 1.0
ECO stage. The top's stages from there to GDS took 2 h 52 min in run r17,
and about twice that on this machine, before the sign-off runs and own
checks. A later session that finds the same build
folder can go on with the same command in the same clone: make redoes only
the stages whose inputs' content changed, and every stage it finished is
saved.

The run was taken up again in the session of run r21 with the same
command, at the lowest scheduling priority beside run r21. Its top ECO
stage took 8,058 s, last sizing 6,533 s, clock slew 111 s, antenna rounds
5,630 s (the fifth with one diode, as in run r21), room 1,098 s and final
157 s, and every top stage database from ``6_3_route.odb`` to
``6_final.odb``, with the final netlist and DEF, is byte for byte run r21's
(``md5sum``). It then built both levels' 1.1 views and was in the
partition's sign-off run, which its ``signoff`` target starts, when that
session's work was landed. Its sources write the partition's views as
release 1.0 does, so its top sign-off would read the views that failed
setup in run r21.
