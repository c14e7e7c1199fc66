Runs
====

One row a run that reached a stage. Figures are the flow's own, at SS with 5%
derates and 28 ps of setup uncertainty, ideal clocks before the tree. Overflow
and DRC count wait for routing.

===== ========== ======= ============ ========= ========== ========== ========== ====== ============= =========================
run   commit     LANES   stage        WNS (ps)  TNS (ps)   hold (ps)  overflow   DRC    area (um2)    record
===== ========== ======= ============ ========= ========== ========== ========== ====== ============= =========================
r01   e055904    32      synthesis    n/a       n/a        n/a        n/a        n/a    11,834        r01_first_synthesis.rst
r01   e055904    16      synthesis    n/a       n/a        n/a        n/a        n/a    11,008        r01_first_synthesis.rst
r02A  early RTL  32      placement    -152.3    -27,572.7  +11.8      n/a        n/a    12,424        r02_first_placement.rst
r02B  e055904    16      placement    -141.9    -34,343.3  +11.9      n/a        n/a    12,421        r02_first_placement.rst
r02C  b568fbf    16      placement    -135.3    -165.2     +11.8      n/a        n/a    12,581        r02_first_placement.rst
r03   564de2d    16      placement    +10.8     0.0        +11.8      n/a        n/a    12,579        r03_placement_met.rst
r04   03f3381    16      clock tree   -9.2      -15.9      -3.9 FF    n/a        n/a    n/a           r04_clock_tree_and_global_route.rst
r04   03f3381    16      global rt.   -54.9     -599.5     -21.7 FF   1,417      n/a    n/a           r04_clock_tree_and_global_route.rst
r05   8cc5cab    16      placement    +11.0     0.0        +11.7      n/a        n/a    12,491        r05_first_full_pass.rst
r05   8cc5cab    16      clock tree   -8.7      -8.7       +0.2 FF    n/a        n/a    n/a           r05_first_full_pass.rst
r05   8cc5cab    16      global rt.   +0.3      0.0        +5.0 FF    0          n/a    n/a           r05_first_full_pass.rst
r05   8cc5cab    16      detail rt.   n/a       n/a        n/a        0          9,160  n/a           r05_first_full_pass.rst
r06   0e58f13    16      placement    +1.0      0.0        +11.9      n/a        n/a    12,539        r06_frozen_rtl_to_global_route.rst
r06   0e58f13    16      clock tree   +1.8      0.0        -0.6 FF    n/a        n/a    n/a           r06_frozen_rtl_to_global_route.rst
r06   0e58f13    16      global rt.   +0.5      0.0        +5.1 FF    0          n/a    n/a           r06_frozen_rtl_to_global_route.rst
r07   90ad145    16      placement    +1.0      0.0        +11.9      n/a        n/a    12,539        r07_routed_layout_and_signoff.rst
r07   90ad145    16      clock tree   +1.6      0.0        -1.7 FF    n/a        n/a    n/a           r07_routed_layout_and_signoff.rst
r07   90ad145    16      global rt.   +0.1      0.0        +4.3 FF    0          n/a    n/a           r07_routed_layout_and_signoff.rst
r07   90ad145    16      detail rt.   +12.0     0.0        +1.9 FF    0          0      13,813        r07_routed_layout_and_signoff.rst
r08   387ae4f    16      placement    +5.9      0.0        +11.8      n/a        n/a    13,295        r08_repeaters_and_clean_signoff.rst
r08   387ae4f    16      clock tree   +0.3      0.0        -15.6 FF   n/a        n/a    n/a           r08_repeaters_and_clean_signoff.rst
r08   387ae4f    16      global rt.   +0.2      0.0        -8.6 FF    0          n/a    n/a           r08_repeaters_and_clean_signoff.rst
r08   387ae4f    16      detail rt.   -8.1      -21.3      -7.1 FF    0          0      13,839        r08_repeaters_and_clean_signoff.rst
r09   f9ac7a0    16      placement    +5.9      0.0        +11.8      n/a        n/a    13,295        r09_m6_branch_buffers_and_eco.rst
r09   f9ac7a0    16      clock tree   +0.2      0.0        -15.6 FF   n/a        n/a    n/a           r09_m6_branch_buffers_and_eco.rst
r09   f9ac7a0    16      global rt.   +10.2     0.0        +5.0 FF    0          n/a    n/a           r09_m6_branch_buffers_and_eco.rst
r09   f9ac7a0    16      detail rt.   +22.7     0.0        -2.9 FF    0          0      13,855        r09_m6_branch_buffers_and_eco.rst
r10   7c7413e    16      placement    +5.9      0.0        +11.8      n/a        n/a    13,295        r10_sram_clock_and_clean_route.rst
r10   7c7413e    16      clock tree   +0.2      0.0        -15.8 FF   n/a        n/a    n/a           r10_sram_clock_and_clean_route.rst
r10   7c7413e    16      global rt.   +10.2     0.0        +5.0 FF    0          n/a    n/a           r10_sram_clock_and_clean_route.rst
r10   7c7413e    16      detail rt.   +23.2     0.0        +0.4 FF    0          0      13,755        r10_sram_clock_and_clean_route.rst
r11   39b6013    16      placement    +5.9      0.0        +11.8      n/a        n/a    13,295        r11_fresh_clone_of_the_release.rst
r11   39b6013    16      clock tree   +0.2      0.0        -15.8 FF   n/a        n/a    n/a           r11_fresh_clone_of_the_release.rst
r11   39b6013    16      global rt.   +10.3     0.0        +5.0 FF    0          n/a    n/a           r11_fresh_clone_of_the_release.rst
r11   39b6013    16      detail rt.   +24.0     0.0        +0.0 FF    0          0      n/a           r11_fresh_clone_of_the_release.rst
r12   8a6905c    16      placement    +5.9      0.0        +11.8      n/a        n/a    13,295        r12_repeatable_flow.rst
r12   8a6905c    16      clock tree   -9.5      -9.5       -12.8 FF   n/a        n/a    n/a           r12_repeatable_flow.rst
r12   8a6905c    16      global rt.   +10.4     0.0        +5.0 FF    0          n/a    n/a           r12_repeatable_flow.rst
r12   8a6905c    16      detail rt.   +27.1     0.0        +1.4 FF    0          0      n/a           r12_repeatable_flow.rst
r12   8a6905c    16      ECO          +27.1     0.0        +3.0 FF    0          0      13,704        r12_repeatable_flow.rst
r13   ffeb3b0    16      ECO          +27.1     0.0        +3.0 FF    0          0      13,704        r13_signed_off_from_a_clean_clone.rst
r14   312c324    16      placement    +5.9      0.0        +11.8      n/a        n/a    13,295        r14_port_branches_and_scan_order.rst
r14   312c324    16      clock tree   -14.4     -67.4      -4.0 FF    n/a        n/a    n/a           r14_port_branches_and_scan_order.rst
r14   312c324    16      global rt.   +10.5     0.0        +5.0 FF    0          n/a    n/a           r14_port_branches_and_scan_order.rst
r14   312c324    16      detail rt.   +17.0     0.0        -0.1 FF    0          0      n/a           r14_port_branches_and_scan_order.rst
r14   312c324    16      ECO          +14.1     0.0        +3.0 FF    0          0      13,481        r14_port_branches_and_scan_order.rst
r15   bf404dd    16      clock tree   +1.5      0.0        +1.4 FF    n/a        n/a    n/a           r15_tree_rule_at_16_lanes.rst
r15   bf404dd    16      global rt.   +10.0     0.0        +5.0 FF    0          n/a    n/a           r15_tree_rule_at_16_lanes.rst
r15   bf404dd    16      detail rt.   +25.1     0.0        +0.8 FF    0          0      n/a           r15_tree_rule_at_16_lanes.rst
r15   bf404dd    16      ECO          +24.6     0.0        +3.0 FF    0          0      13,415        r15_tree_rule_at_16_lanes.rst
r16   90dfcaf    16      ECO          +24.6     0.0        +3.0 FF    0          0      13,415        r16_x06_release_1_2.rst
r17   3d7dcaf    16      ECO          +24.6     0.0        +3.0 FF    0          0      13,415        r17_x07_handoff_sdc_reference.rst
x01   f895056    32      synthesis    n/a       n/a        n/a        n/a        n/a    12,736        x01_derivative_synthesis_and_placement.rst
x01   ddff41d    32      placement    +11.1     0.0        +11.9      n/a        n/a    14,898        x01_derivative_synthesis_and_placement.rst
x02   fe17d35    32      placement    +11.1     0.0        +11.9      n/a        n/a    14,898        x02_derivative_first_full_pass.rst
x02   fe17d35    32      clock tree   +1.2      0.0        -24.0 FF   n/a        n/a    n/a           x02_derivative_first_full_pass.rst
x02   fe17d35    32      global rt.   +10.7     0.0        +5.1 FF    0          n/a    n/a           x02_derivative_first_full_pass.rst
x02   fe17d35    32      detail rt.   +12.0     0.0        -2.4 FF    0          0      n/a           x02_derivative_first_full_pass.rst
x02   fe17d35    32      ECO          +13.3     0.0        +3.2 FF    0          0      15,338        x02_derivative_first_full_pass.rst
x04   d0e4b99    32      placement    +11.1     0.0        +11.9      n/a        n/a    14,898        x04_clock_tree_rule.rst
x04   d0e4b99    32      clock tree   +10.2     0.0        -1.1 FF    n/a        n/a    n/a           x04_clock_tree_rule.rst
x04   d0e4b99    32      global rt.   +11.1     0.0        +5.0 FF    0          n/a    n/a           x04_clock_tree_rule.rst
x04   d0e4b99    32      detail rt.   -4.0      -4.0       -6.4 FF    0          0      n/a           x04_clock_tree_rule.rst
x04   d0e4b99    32      ECO          +15.4     0.0        +3.1 FF    0          0      15,000        x04_clock_tree_rule.rst
x05   bf404dd    32      clock tree   +10.2     0.0        -1.1 FF    n/a        n/a    n/a           x05_port_reference_at_global_route.rst
x05   bf404dd    32      global rt.   +11.8     0.0        +5.0 FF    0          n/a    n/a           x05_port_reference_at_global_route.rst
x05   bf404dd    32      detail rt.   +0.1      0.0        -8.1 FF    0          0      n/a           x05_port_reference_at_global_route.rst
x05   bf404dd    32      ECO          +0.1      0.0        +2.9 FF    0          0      15,137        x05_port_reference_at_global_route.rst
x06   90dfcaf    32      ECO          +0.1      0.0        +2.9 FF    0          0      15,137        r16_x06_release_1_2.rst
x07   3d7dcaf    32      ECO          +0.1      0.0        +2.9 FF    0          0      15,137        r17_x07_handoff_sdc_reference.rst
===== ========== ======= ============ ========= ========== ========== ========== ====== ============= =========================

Area is the standard-cell area without macros (11,938 um2 for the ten
macros). Hold is at SS up to placement and at FF from the clock tree on. The
detailed route of r05 was stopped after two of its iterations, so its DRC
count is the router's own after the second. r07's detailed-route row gives the
flow's slacks on its own extraction of the routed layout, and the router's
violation count; the sign-off run's figures are in its record. The global route of r04 ran without overflow iterations, because with them it had
not converged after half an hour; it is no basis for detailed routing.
r08's placed area includes about 560 um2 of fixed fill in the two repeater
bays, and its detailed-route row is the routed layout without the ECO, whose
detailed route stopped (see the record). So is r09's, whose ECO route did not
converge. r10's routed layout needed no ECO, and its row is the layout that sign-off
judged. r12's ECO row is the flow's extraction after its ECO stage, the layout that
sign-off judged; its area is the sign-off run's. r13 repeated r12 database for database,
so only its last row is given. r14's placement is r12's (the same stitched database), and its
clock-tree row is the tree stage's after the repair in its own session. The
x rows are the derivative ``omsk_kvg_x32`` at 32 lanes; x02's, x04's and x05's ECO rows
are the flow's extraction after the ECO stage, and their areas the sign-off run's. Sign-off read
x04's hold at FF as -12.9 ps (see its record) and x05's as +2.4 ps. x05's tree is x04's (the
same database), and its detailed-route row is the ECO stage's reading before its repair. r16 and x06,
the release runs of 1.2, repeated r15 and x05 (the same databases up to the global route, the same ECO and sign-off
figures), so only their last rows are given. r17 and x07 built the same databases again (equal SHA-1 from synthesis to the final database)
and wrote the hand-off views with the SDC read after the final SPEF; their sign-off runs were
``--release`` runs only.

The crossbar report (``make check-crossbar``: global-route overflow and wire
length of the nets on the staging banks' read, write and address pins and of
the read bus one gate behind them) is given for each full run.

===== ====================================================================
run   crossbar report
===== ====================================================================
r04   3,109 nets, 167,919 um, 1,179 overflow in 891 gcells (no extra iterations)
r05   3,113 nets, 173,124 um, no overflow
r06   3,104 nets, 169,513 um, no overflow
r07   3,104 nets, 179,907 um, no overflow (global route of the finished layout)
r08   3,104 nets, 190,375 um, no overflow
r09   3,104 nets, 166,449 um, no overflow
r10   3,104 nets, 168,145 um, no overflow
r12   3,104 nets, 169,895 um, no overflow
r13   3,104 nets, 169,895 um, no overflow (the same global route as r12)
r14   3,104 nets, 169,545 um, no overflow
r15   3,104 nets, 54.4 um a net on average, no overflow (no total in the report)
r16   3,104 nets, 168,708 um (54.4 um a net), no overflow (the same global route as r15)
x02   3,113 nets, 174,890 um, no overflow (omsk_kvg_x32)
x04   3,104 nets, 57.1 um a net on average, no overflow (omsk_kvg_x32; the report of this run gives no total)
x05   3,104 nets, 57.1 um a net on average, no overflow (omsk_kvg_x32; no total in the report)
x06   3,104 nets, 177,183 um (57.1 um a net), no overflow (omsk_kvg_x32; the same global route as x05)
===== ====================================================================

Bench runs, under the sign-off command (``--only lock,design,bench,coverage,mutants``) except b03:

===== ========== ======= ============= ============== ============ ========= =========== =========================
run   commit     LANES   workload      interleave     lines        branches  mutants     record
===== ========== ======= ============= ============== ============ ========= =========== =========================
b01   e055904    16      32,833        n/a            n/a          n/a       28/30 18/20 b01_bench_and_mutants.rst
b02   3981d97    32      16,644        17,024         98.9%        98.6%     30/30 18/20 b02_bench_at_32_lanes.rst
b03   dc54ca7    16      n/a           33,009         n/a          n/a       n/a         b03_interleave_seeds.rst
b03   dc54ca7    32      n/a           17,024         n/a          n/a       n/a         b03_interleave_seeds.rst
===== ========== ======= ============= ============== ============ ========= =========== =========================

Workload and interleave are the bench's cycles for 4,096 tokens (limit 34,568
at 16 lanes and 18,184 at 32). b01's run had no coverage check, and its record
gives no interleave figure. b03 ran only the ``interleave`` run, with
``make interleave-seeds`` rather than the sign-off command, and its interleave
figure is the worst of the default order and seeds 1 to 16.
