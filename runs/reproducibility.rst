Reproducibility of the repair stage after the clock tree
=========================================================

R10 and R13 built every checkpoint through the clock tree (``5_1_cts.odb``) byte for byte alike, and parted in the
repair stage that follows it (``flow/cts_repair.tcl``). Both logs read ``legalized HPWL 1091047.1 u``, then::

    R10: [INFO DPL-0020] Mirrored 52320 instances      HPWL after 1078316.4 u
    R13: [INFO DPL-0020] Mirrored 52323 instances      HPWL after 1078317.3 u

The stage was rerun from R13's ``5_1_cts.odb`` (sha256 ``c245b24f``) to find whether a thread count, a setting or the
tool makes the difference. Every run used the installed OpenROAD (``openroad -version`` prints ``26Q2``, its
``ord::openroad_git_describe`` is empty, build ID ``4233730646a2e01b``) and the stage scripts of commit af11b94, in
build folders of their own.

How it was run
--------------

``scripts/mirror_repro.tcl`` sources ``flow/cts_repair.tcl`` unchanged, with ``detailed_placement`` and
``optimize_mirroring`` wrapped. Before legalization it writes a checkpoint. After legalization and after mirroring it
dumps every instance's location, orientation and status, and after mirroring it writes a DEF. Given that checkpoint
instead of ``cts``, it runs only the legalization and the mirroring, in a process that has done nothing but read the
libraries and the checkpoint. ``scripts/compare_placement.py`` compares two dumps::

    scripts/mirror_repro.sh FOLDER S8a 8 cts                          # whole stage, FOLDER/5_1_cts.odb
    scripts/mirror_repro.sh OTHER L8a 8 OTHER/S8a.before_legalize.odb   # legalization and mirroring only
    scripts/compare_placement.py FOLDER/S8a.mirrored.txt FOLDER/S8b.mirrored.txt

Each run had its own folder, except that the L runs shared one and the P runs another, each holding a copy of S8a's
probe checkpoint.

S8a and S8b were started with the same OpenROAD command by hand, before the wrapper script was
written. The whole stage took 6.6 to 7.0 minutes at 8 threads and 8.5 minutes at 1 thread, with a peak of 2.7 GB.

Results
-------

=======================  =======  =================  ========  ================  ================
Run                      Threads  From               Mirrored  HPWL after (um)   DEF (sha256)
=======================  =======  =================  ========  ================  ================
R10                      8        whole stage        52,320    1,078,316.4       not written
R13                      8        whole stage        52,323    1,078,317.3       not written
S8a                      8        whole stage        52,317    1,078,315.5       ``f16cbbaee142``
S8b                      8        whole stage        52,321    1,078,316.5       ``bcb3dc7fb005``
S1a                      1        whole stage        52,315    1,078,314.4       ``5476f71f55a7``
S1b                      1        whole stage        52,315    1,078,314.4       ``5476f71f55a7``
S1c (other folder)       1        whole stage        52,315    1,078,314.7       ``e84372d5f21a``
L8a to L8e (5 runs)      8        probe checkpoint   52,318    1,078,315.6       ``f159b13c473d``
L1a to L1f (6 runs)      1        probe checkpoint   52,316    1,078,315.3       ``733713de54bd``
P1a, P1b (other folder)  1        probe checkpoint   52,316    1,078,315.0       ``8fdd6d54e243``
=======================  =======  =================  ========  ================  ================

Everything ahead of the mirroring was the same in every run. The checkpoint before legalization is byte-identical in
the five whole-stage runs (``be7daec29714``), so the timing repair gives the same netlist at 1 and 8 threads (11,369 hold
buffers, 77 cells resized). The legalized placement is the same in all 18 runs, at both thread counts and in both
folders (dump ``7c0d149b08ac``). The mirrored placements differ in orientation only. S8a and S8b differ on 14
instances, all at the same location (``hold11266`` MX in one and R180 in the other, for example), and so do their
checkpoints ``5_2_cts_repair.odb``. S1a and S1b are identical in the dump, the DEF and the checkpoint
(``c5759a188c0b``). S1c, the same command in a folder whose path is 31 characters longer, mirrored as many cells as
S1a, but 18 of them are other ones.

Cause
-----

The tool. The installed ``optimize_mirroring`` fills its list of net boxes by walking a ``std::unordered_map`` keyed
by ``dbNet`` pointer and sorts the list by HPWL alone with ``std::sort``, which is not stable. Nets of equal HPWL,
common at database resolution, keep the map's order, which follows the heap addresses of the nets. The greedy pass
then flips cells in that order, and each flip changes the boxes that later candidates are judged on, so a few
decisions change. OpenROAD's change "dpl: make optimize_mirroring deterministic" (merged on 31 May 2026) describes
exactly this and breaks the tie by net id.

The version string cannot date the build, because ``26Q2`` is a quarter's tag. The binary shows that it predates the
change. In ``dpl::OptimizeMirroring::run`` the vector is filled by following the hash table's node chain, and the
sort's comparator, inlined in its final insertion sort, reads only the four box coordinates at offsets 8 to 20 of
``NetBox``, forms (yhi - ylo) + (xhi - xlo) for both boxes and makes one signed comparison, with no branch for equal
values. It never reads the net pointer at offset 0, and neither ``run`` nor the introsort loop that it calls makes a
call to ``odb::dbObject::getId`` (at 0x303d0b0). From
``objdump -d --no-show-raw-insn --start-address=0x2ce8767 --stop-address=0x2ce878a /usr/local/bin/openroad.bin``::

    2ce8767:  mov    0x0(%rbp),%rdx
    2ce876b:  mov    (%r14),%rbx
    2ce876e:  mov    0x14(%rdx),%eax
    2ce8771:  mov    0x14(%rbx),%edi
    2ce8774:  sub    0xc(%rdx),%eax
    2ce8777:  sub    0xc(%rbx),%edi
    2ce877a:  add    0x10(%rdx),%eax
    2ce877d:  add    0x10(%rbx),%edi
    2ce8780:  sub    0x8(%rdx),%eax
    2ce8783:  sub    0x8(%rbx),%edi
    2ce8786:  cmp    %eax,%edi
    2ce8788:  jg     2ce8730

The runs agree with this. The thread count does not decide the result, but it decides whether the heap is laid out
the same from run to run. At 8 threads the stage's timing repair allocates from several threads at once, so the
addresses of the nets that it adds (one for each of the 11,369 hold buffers) can vary, and S8a, S8b, R10 and R13 all
differ. At 1 thread, and in a fresh process that only reads the checkpoint, the allocations come in a fixed order, and
the repeated runs agree. The layout still changes with anything that the process allocates before the nets. The
thread pool does (L8 against L1), and so does the length of the build folder's path (S1c against S1a, and P1 against
L1).

Fix
---

No setting of the flow removes the cause. An OpenROAD build that holds the change above does, and the stage should be
rerun twice with it before the flow is called reproducible. Until then there are two workarounds:

- Run the stage at 1 thread (``$(BUILD)/5_2_cts_repair.odb: private OPENROAD := openroad -threads 1 -exit
  -no_init``). S1a and S1b show that repeated runs in one folder are then identical, at a cost of about 2 minutes.
  S1c shows that a build in another folder can still differ, so R10 and R13, which were built in two folders, need
  not have agreed.
- Leave ``optimize_mirroring`` out of this stage. The legalized placement did not vary in any run, but the stage's
  HPWL is then 1,091,047 um instead of about 1,078,315 um (1.2% more wire). This was not run as a whole stage, and its
  effect on timing is not known.

Neither is applied to the flow. What was not checked: whether the placement stage, whose mirroring matched in R10 and
R13, can vary in the same way; and the stages after this one. The upstream change notes the same pattern in the
resizer's buffer list, but the repair in this stage gave the same netlist in all five whole-stage runs.
