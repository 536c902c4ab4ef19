First synthesis
===============

Every level was synthesized by ``make synth`` at 840 ps (ABC aimed at 700 ps of logic, SS Liberty, LVT flops, RVT, LVT and SLVT logic). The bank was also synthesized at ``SLOTS`` 3 and 5, in scratch copies of the tree with only the package's ``SLOTS`` changed, to choose the slot count.

Counts
------

The top was synthesized twice. The second count follows the RTL changes that shortened its long paths (commit af28dbc).

=================== ========= =========== ====== ============ =====
level               SLOTS     cells       logic  flops        SLVT
=================== ========= =========== ====== ============ =====
``ddf_bank``        3         2,114       2,040  611          6.3%
``ddf_bank``        4         2,464       2,337  682          8.3%
``ddf_bank``        5         2,679       2,540  756          7.1%
``ddf_sig``                   12,967      12,544 1,777        5.3%
top, first                    23,427      21,908 6,357        11.0%
top, second                   21,843      20,457 6,660        8.1%
=================== ========= =========== ====== ============ =====

Decision
--------

- ``SLOTS`` stays at 4. Every value leaves the bank near a tenth of its 21,000-cell estimate, so the estimate cannot choose it. The requirements fix the block at 18 SRAMs, which is ``SLOTS`` = 4, and the reference model loses 2,780 inserts per million at ``SLOTS`` = 3.
- The whole block comes to 44,666 cells against the plan's 116,000. The specification's planned size is corrected to these counts, and no logic was added.
- The top's own logic is 21,843 cells against an estimate of 12,000. The packet queue, the stash and the engine hold most of it, and each is storage that the function needs.
- The sign-off size check allows 1.5 times the configured ``cells``. The configured values (42,000, 40,000 and 24,000) are twice the requirements' estimates, so the check passes at every level and would still pass at twice these counts.

Not checked here: timing, which the placement runs judge.
