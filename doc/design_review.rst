..
   ==========================================================================
   design_review.rst : review findings, fixes and the runs that cover them
   ==========================================================================

=========================================================
Staurolite-TRG design review
=========================================================

1 Result
========

The plan was reviewed against the requirements before any design work,
and the specification a second time. Every finding is a concrete case
that was worked through the plan and failed. Each was fixed in the
specification, cited below by section, and each is covered by a testbench
run, named by its plusargs, or by a flow or sign-off check.

Also worked through and found sound were the frame geometry, the bank map,
the word widths, the template count per partition, the latency sum and
sustained interval, the port budgets, the adder tree depth, the boundary
hold estimate at the fast corner, the pin counts per edge and the
hold-buffer budget.

The findings are listed below.

==== ============================= ======== ============================== ==========================
ID   Failing case                  Severity Fix                            Covered by
==== ============================= ======== ============================== ==========================
R1   The chain was registered      high     The merge register is the      ``test=partitions``, with
     twice per partition and the            chain's only register, each    neighboring winners in
     column once, so from                   partition delays its best by   different partitions, and
     ``u_part1`` on every center            ``PART_DELAY`` and the chain   every run against the
     was merged with its                    word starts that far behind    model
     neighbor's score                       its column (5.2)
R2   After a template write or a   high     Pass 0 is loaded again after   ``test=config``, with
     reset, the first pass of the           reset and every template       templates written into
     next frame used weights                access, and the engine waits   passes 1 and 0 and
     loaded before it                       ``LOAD_WAIT`` cycles (5.4, 7)  configuration straight
                                                                           after reset
R3   Idle did not include the      medium   Idle means every committed     ``test=threshold``, with
     record drain, so a threshold           frame scored and the last      writes and reads directly
     write changed the sort of the          word of its record sent (7)    behind a frame and behind
     last rows and a response                                              two frames in flight
     overtook its frame's record
R4   No adder output was shared    medium   The 18 pair sums and their     ``test=reference``, each
     between lanes, against the             multiples are shared by all    of the 96 templates
     requirement                            lanes (2.1), and the 96        scored against the
                                            templates are 16 orientations  model's direct 37-term
                                            in three shapes and two sizes  sum
                                            (9)
R5   A frame without               medium   A frame commits only with      ``test=malformed``, each
     ``pix_last`` merged with the           ``pix_last`` on word 243, and  form followed by a good
     next frame, and an early               any other form aborts, frees   frame and an ``ERRORS``
     ``pix_last`` hung the input            the slot and counts (3.3)      read
     or scored stale pixels
R6   Reset asserted                medium   The synchronizer asserts and   ``test=reset``, in every
     asynchronously changed                 releases on a clock edge, the  word of a frame and of a
     ``pix_busy`` and                       minimum is three cycles, and   record; four-state reset
     ``cand_valid`` inside the              a cut record has no            simulation
                                                                           (``make check-reset``)
     neighbors' timing windows              ``cand_last`` (10)
R7   A spine register on           low      Reset, ``scan_en`` and         scan shift simulation
     ``scan_en`` or reset switched          ``test_mode`` reach every      through every chain
     the partitions a cycle after           level through buffer trees     (``make check-scan``);
     the top                                (11.2)                         floorplan and scan check
                                                                           (``make check-floorplan``)
R8   The outline held the cells    medium   Cell area grown for tree and   utilization script on
     before growth, and would have          repair, 11% as measured on     each routed level
     read 61 to 64% routed                  the first routed partition     (``make part-targets``,
                                            (16.1, 16.2)                   ``make top-targets``)
R9   Input memories in two         medium   Four columns of two on end,    floorplan script and its
     columns of four did not fit            as two pin-facing pairs        check of orientation and
     the die's height on end, and           around logic channels (14.2)   keep-outs; placed layout
     faced each other's pins flat                                          picture
R10  Metal5 straps run parallel to low      TopMetal1 straps cross every   sign-off grid and IR
     the Metal4 supply stripes of           memory on end and join its     checks at both levels
     a memory on end and never              stripes by stacked vias
     reach them                             (14.5)
R11  The plan gave 0.85 ns of      low      Read, setup and hold quoted    sign-off timing at slow
     memory hold and 1 ns of read           from the kit's Liberty files   and fast; memory paths in
     margin, against about 1.0 and          (12.2)                         the first placed run
     0.8 ns
S1   The transfer rule for         medium   A word transfers on an edge    ``test=busy``, with a
     ``pix_busy`` was undefined,            with ``pix_valid`` high and    configuration header
     although busy can rise                 ``pix_busy`` low, and the      accepted while frames
     inside a packet                        receiver holds it while busy   are scored
                                            (3.1)
S2   It was not stated whether a   medium   It aborts the old packet and   ``test=malformed``, with
     ``pix_first`` that aborts a            is taken as the new header     a frame cut after 100
     packet also starts the next            (3.3)                          words and a complete
     one                                                                   frame that must be scored
S3   No rule decided between       low      Higher score first, then the   ``test=ties``
     equal scores                           lower template number for one
                                            center and the lower center
                                            index between centers (5.3)
==== ============================= ======== ============================== ==========================

A weakness of the reference set was found while writing the bench. With
pixels that are never negative, shape 0 scores at least as high as shapes
1 and 2 at the same size and orientation and has the lower number, so with
the reference set loaded the winners come only from ``u_part0`` and
``u_part2``. ``test=partitions`` therefore loads the reference templates
regrouped, so that winners come from all four partitions.

2 Review of the outline at 4:1
==============================

The outline was derived again at 4.0:1 (sections 14.1, 14.3, 15.1, 16.1
and 16.2), and the changed sections were reviewed against the requirements
and the floorplan scripts before the closing runs. The findings are listed
below.

==== ============================= ======== ============================== ==========================
ID   Failing case                  Severity Fix                            Covered by
==== ============================= ======== ============================== ==========================
O1   The regions were sized on     high     The specification states       utilization script on
     the claim that part of their           where the units stand and      the routed top
     units stand in the spine               that the shares are measured   (``make top-targets``);
     below them, while the                  on the first routed top at     top's global route
     candidate sort and output              this height; the spread of     overflow; flat timing
     formatter stand under                  units along the spine stays    (``make
     ``u_part2`` and ``u_part3``            a listed weakness (16.2)       check-flat-timing``)
O2   The input memory columns      high     The columns are centered in    floorplan check of
     were centered on the die and           the height beside the          keep-outs and macros
     reached 18.8 um into the               partitions, clear of the       (``make
     spine, over the input tap              spine (16.2)                   check-floorplan``); tap
                                                                           report
O3   Two rows of the outline       medium   Table recomputed with the      the floorplan script's
     table were one width step              script's own formula; 266      die line
     off, so 266 rows was not the           rows is chosen as nearest
     least area                             to 4:1 (16.2)
O4   Both levels lie less than     medium   The outline is frozen in both  sign-off goals on
     one width step under their             floorplan scripts, which stop  ``die_area_um2`` at both
     die-area goals, and the                on another (16.2)              levels
     scripts re-derived the
     outline on every run
O5   The top's strap drop used     medium   The built straps and their     sign-off IR check of the
     the first-cut length of                drop are given (16.3)          routed top
     4,570 um
O6   The tap table held the first  medium   Table of built taps with the   tap report
     cut, and the text claimed              spine taps; the text says      (``make top-targets``)
     branches lengthened to the             what the script does (15.1)
     longest
O7   ``u_part3``'s configuration   low      None; the budget holds         flat timing
     pins lie 11% further from                                             (``make
     the input region                                                      check-flat-timing``);
                                                                           sign-off setup at slow
O8   The room under the template   low      Text corrected to 199 um;      routing checks of the
     memory was given as 201 um             five tracks would take 206     routed top; flat hold
                                            um (16.2)
O9   The strip east of the result  low      Reason given: the least width  floorplan check;
     store was cut with no reason           that holds the store, its      utilization script
                                            lanes and the 52% (16.2)
==== ============================= ======== ============================== ==========================

Every check in the last column passed on the layouts at 4:1, in the runs
of the record "Outline at 4:1 and closure of both levels" and in the
clean rebuild of commit ``215db21`` that it names.

3 Review of the release 1.1 change
==================================

The count of centers above ``THRESHOLD`` was reviewed before its design
work, against the requirements, the plan, this specification and the
first cut of the RTL patch. The reviewer had no part in the change. The
cases worked were a count of 0 and of 256 in nine bits, a score equal to
``THRESHOLD`` and one above it, frames back to back at the sustained
interval, an abort while a frame is scored, a reset in the middle of the
last pass followed by the first frame after it, a ``THRESHOLD`` write and
a read response between records. All of these held on the RTL. The next
frame's first counted center reaches the sort at least 704 cycles after
the record has left, and the record's word 0 is sent four cycles after
the last count step. The findings are listed below.

==== ============================= ======== ============================== ==========================
ID   Failing case                  Severity Fix                            Covered by
==== ============================= ======== ============================== ==========================
C1   The first cut of the patch    high     The patch holds the bench,     every run of the bench on
     changed only the RTL, so all           model and regenerated cases    the patched copy, which
     ten runs of the 1.0 bench              with the RTL                   checks the count of every
     failed on word 0 (for                                                 frame record on its own
     example ``...01004000``                                               (133 counts)
     against ``...00004000`` at
     ``THRESHOLD`` 0)
C2   The specification said bits   medium   Field and rule given once      the bench's count checks,
     55-16 of word 0 are 0 and had          (sections 6.1 and 5.5, and     written from section 6.1,
     no field for the count                 the interface's candidate      with bits 59 and 55-25
                                            stream)                        checked as 0
C3   Nine new flops in a fully     medium   New flops are scan flops,      scan shift simulation on
     scanned top would be left              each put ahead of the flop     the changed layout
     out of every chain                     nearest it in a shortest       (``make eco-check-scan``),
                                            output segment, so the eight   eight chains of 1,633 to
                                            segments still differ by one   1,639 flops
C4   The compare loads every       low      The compare is registered      sign-off setup at slow on
     ``incoming.score`` bit, which          one cycle after the center     the changed layout, and
     starts the top's worst setup           arrives and the count          the repair stage of the
     path (0.407 ns at slow)                follows a cycle later; the     change
                                            path is repaired where it
                                            misses
C5   No case set ``THRESHOLD``     low      Runs extended: counts of 0,    ``test=threshold``,
     below the fourth place, reset          256 and 253, a score at and    ``test=malformed``,
     in the last pass, or cut a             one below ``THRESHOLD``, a     ``test=reset`` on the
     frame before a committed one           frame cut before a committed   patched copy; seven faulty
                                            one, three resets in the last  copies of the count were
                                            pass                           each caught
==== ============================= ======== ============================== ==========================

4 Review of the release 2.0 floorplan and spare plan
====================================================

The floorplan and spare plan of release 2.0 were reviewed against the
requirements and the rest of the specification by a reviewer who had no
part in them. The sections reviewed are the pins and scan bands (14.3),
the fences (14.6), the spare cells (14.7), the room on the clock tree
(15.3), the outline (16.2), whose region widths the top's floorplan
script now shares out in proportion to the fences' needs, and the repair
margins (16.5). The antenna failure in section 3 of the record "Release
1.1 as a change on the routed 1.0 top" was worked against the
partition's new input diodes. Every figure comes from the routed 2.0
layouts of both levels, read on the flow's own extraction, because
neither level had been through sign-off.

The scan pin bands held. Each is 23.52 um wide and starts 3.78 um above
its bus (``pix_valid``, ``cand_valid``), the ``scan_in`` band stays
about 2 um clear of the memories' halo, and each chain ends on one of the
flops nearest its ``scan_out`` pin, 123 to 168 um away where the nearest
lies at 123 um. The spine routes without a violation, and the partition's
spare groups reach every row within its limit. The findings are listed
below.

==== ============================= ======== ============================== ==========================
ID   Failing case                  Severity Fix                            Covered by
==== ============================= ======== ============================== ==========================
F1   The 52% of the top regions,   medium   One measure for the target,    open (utilization script
     measured as in section 16.1,           that of section 16.1, with one on the routed top, once it
     reads 53.4% in the input               two-sided tolerance. The need  measures the regions
     region and 52.6% in the                is the cells times the growth  again)
     output region (53.3%                   measured on the routed top,
     together). The check now               plus the memories, over 52%.
     measures each fence with its           The regions' 53.4% and 52.6%
     spine share and passes                 stand as pending misses until
     anything up to 53%, so 49.2%,          the cells shrink (repair
     49.7% and 29.1% pass, and the          buffers take 55,400 um2) or
     fence figure of section 14.6           units share the spine again.
     (cells over free area) reads
     22.1%, 29.1% and 31.1%. The
     floorplan's needs (647.8 and
     143.1 um against 1,099.2 and
     244.8 um built) grow the
     units' cells by 11%, while
     the routed top holds 1.63
     times the cell area that they
     count (279,989 against
     171,994 um2).
F2   The partition reads 54.64%    low      The specification gives one    utilization script on each
     routed against the                     tolerance for both levels, and routed level (``make
     requirement's 54%, and 54.07%          the partition's outline        part-targets``, ``make
     without its 3,426 um2 of               derivation (16.2) counts the   top-targets``)
     spare cells and 942 um2 of             spares and diodes.
     input diodes. It passes
     because the scripts allow one
     point either side in the
     partition, while the top is
     allowed one point above and
     any amount below. Neither
     tolerance is in the
     specification.
F3   The input fence's share of    low      ``u_in_rx`` is fenced to the   sign-off setup at slow on
     the spine runs to the middle           input region above the spine,  the top; flat timing
     of ``u_part0``, and                    or the input fence's spine     (``make
     ``u_in_rx`` settled there              share ends at the west edge of check-flat-timing``)
     (median x 1,209 um, y 76 um),          ``u_part0``.
     1.2 to 1.7 mm from its west
     pins. ``pix_valid`` crosses
     1,450 um and three repeaters
     to the busy register and
     keeps 0.81 ns of setup slack
     at slow on the flow's
     extraction. The plan has the
     pixel stream enter through
     the memories' gap.
F4   The floorplan script says     low      None to the outline, because   global route report and
     that 24 spine rows route with          detailed routing ends with no  the router's violation
     room, with about 300 wires             violation. Section 16.2 gives  count on the routed top
     under ``u_part0``. On the              the middle cut, with its 351
     routed top 196 to 260 nets             nets on 76% of its Metal3 and
     cross the spine under                  Metal5 tracks, as the spine's
     ``u_part0`` and 351 in the             limit against which a change
     middle (x 2,650 um), on 330            that adds spine nets is
     of the 432 Metal3 and Metal5           checked.
     tracks in its 90.72 um and 18
     more in the die's margin
     below it. The RTL gives 286
     to 385 wires there, by the
     place of the configuration
     unit. Global routing, which
     keeps back 50% of Metal3 and
     15% of Metal5, ends 3,823
     tracks over its capacity,
     112% at (2,635, 57.6) um.
     Under the partitions rows 22
     and 23 are cut by their 6 um
     halo, so 22 rows take cells.
F5   The grid table of section     low      Table taken from the layout. A spare report on each
     14.7 is off wherever a grid            grid point that meets a macro  routed level (``make
     point leaves a keep-out.               moves into the logic lane      part-targets``, ``make
     Groups 1 and 3 stand 31 um             beside it, not onto the        top-targets``)
     west of their points (bank             column's edge, so that the
     column d), so the input                reach keeps at least a group's
     region's reach is 554.7 um,            spread (40 um) in hand.
     not 528 um, and 5.3 um inside
     the 560 um limit. Group 5
     stands 70 um west of its
     point (result store), so the
     output region's reach is
     438.4 um, not 376 um. The
     spine reads 423.3 um. The
     partition's grid cell is
     188.4 um wide, not 191 um,
     and its reach 221.8 um
     against 250 um.
F6   The change recipe of section  medium   The recipe takes the nearest   open (spare report, once
     14.7 loads nets that are at            tree buffer that drives 7 pins it checks tie fan-out and
     the fan-out limit of 8. At             or fewer, and the spare list   tree room)
     the top 152 of the 372                 gives it for every group with
     ``scan_en`` tree nets drive 8          its distance. Each group has
     pins, and the nearest tree             three tie-low cells of at most
     buffer of groups 2, 4, 5, 7            8 loads. Group 11's flops hang
     and 10 is one of them. The             on the output region's tap.
     nearest reset tree buffer of
     groups 4 and 11 drives 8
     pins, and that of group 2 is
     481 um away. Each group's
     tie-low cell drives 20 pins,
     which repair leaves as they
     are. Group 11's two flops
     alone keep the east spine
     tap, with its tap buffer, a
     root buffer and 8 pad
     buffers.
F7   Release 1.1 broke the clock   medium   Section 15.3 adds that an      clock room report (``make
     slew limit (200.6 ps) with             added flop stands within 15 um part-targets``, ``make
     three flops that joined one            of the nearest sink of its     top-targets``) for the
     leaf from up to 150 um away,           leaf, and that a leaf takes    layout; open for a change
     which is a fault of wire, not          one new flop while another
     of count. Section 15.3                 leaf in reach has room, as the
     charges 15 um of Metal2 (2.5           1.1 flow did. A change that
     fF) a flop, and no rule keeps          needs more flops on one leaf
     a new flop that close. On the          rebuilds that leaf.
     2.0 top a leaf's typical slew
     grows 3.78 ps a flop, 144 of
     445 leaves have 6 sinks and
     room 2, and 301 have 5 or
     fewer and room 3 to 7, so the
     1.1 case on a leaf of 5
     passes the rule. Three flops
     on a full leaf reach a
     fan-out of 9, so they must be
     split over two leaves or get
     a new leaf buffer, which is
     no metal-only change, and a
     spare group holds only two
     flops.
F8   The diode at each partition   low      The specification states the   open (sign-off antenna
     input mends the 1.1 failure            rule, a diode joined at or     check of the 2.0 top)
     at its cause, the gate inside          below the layer of each
     the partition, which the               input's gate, and the top
     top's diodes beside its                drops its diodes beside the
     drivers never reached. The             drivers of partition inputs
     abstract gives every input             (F9).
     but ``clk`` a diode of 2.0154
     um2 joined at or below its
     gate's layer (Metal3 for
     ``cfg_wdata[33]``), which
     lifts the cumulative limit
     from 200 to about 40,000
     against 224 and 339. Below
     the join layer the top's wire
     reaches no gate. Left without
     a diode are ``clk`` (gate at
     Metal5, ratio 4) and the
     block's own inputs, which
     hold up to 156 before the
     chip's wire (``pix_data``).
     The specification does not
     state the rule, and the diode
     script's comment says that
     the abstract carries no
     antenna values, which it
     does.
F9   The routed 2.0 top breaks the medium   The top puts no diode on a     electrical report of the
     fan-out limit of 8 on a reset          partition input, which the     final top; open (sign-off
     tree net. ``wire24220``                partition now protects, and    electrical check)
     drives ``u_part1/rst_n``, six          its repair counts a diode as a
     reset pins of ``u_cfg_ctrl``           load.
     and three diodes that the top
     put beside its cells on a
     partition net, 10 pins. Two
     of the diodes came from the
     last change step.
F10  Section 16.5 closes every top medium   Margins per path class from    open (sign-off timing and
     setup repair to 0.40 ns.               the comparison (configuration  port budgets of the 2.0
     Paths under the constraints            bus 0.40 ns, other top paths   top; ``make
     reach 0.68 ns, but paths held          0.28 ns at the 99th            check-flat-timing``)
     to the partitions' port                percentile). The budget-held
     budgets less 0.4 ns end at             paths are timed on sign-off's
     +0.003 ns, with 196 endpoints          extraction, and the table
     under the margin, the worst            gains top hold at fast and
     at                                     slow.
     ``u_cfg_ctrl.part_data[35]``,
     on the bus where 16.5
     measured the 0.404 ns loss.
     The repair resized 2,204
     cells and added 180 buffers
     without reaching it. The
     table has no top hold row and
     no hold at slow, where
     section 12.2 says that the
     memories bind.
F11  The 2.0 outline moves the     low      Tables taken again from the    tap report; pin report of
     partitions 19.2 um west. The           built layout and the hand-off  the hand-off abstract
     taps of section 15.1 (input            abstract.
     566.88 um, ``u_part0``
     1,507.68 um), the widths,
     origins and utilization of
     section 16.2 (1,118.4 and
     225.6 um, x = 1,126.08 um)
     and the pin table of the
     integration notes
     (``scan_in`` at 631.68 to
     646.38 um, ``scan_out``
     split) are those of release
     1.0. Built are taps at 557.28
     and 1,488.48 um, regions of
     1,099.2 and 244.8 um,
     ``scan_in`` at 633.36 to
     656.88 um and ``scan_out`` at
     171.36 to 194.88 um.
==== ============================= ======== ============================== ==========================

None of these fixes was in the specification when it was reviewed, so
every check in the last column must pass on the layouts that follow them.

The findings were resolved as listed below, on the layouts of the release
run of 2.0 (record "Release 2.0 from a clean checkout").

==== ===================================== ============================ ========
ID   Resolution                            Covered by                   State
==== ===================================== ============================ ========
F1   The top's utilization is measured     floorplan check and          closed
     per fence, over its region and its    utilization report on the
     spine share, and held to at most one  routed top
     point above 52% (section 16.2): 47.4%
     and 44.9%. The regions above the
     spine are reported beside it and read
     52.2% and 48.7%.
F2   Section 16.2 states the partition's   utilization report and       closed
     rule, 54% within one point, spares    floorplan check on the
     included. It reads 54.6%.             routed partition
F3   The input fence's spine share now     sign-off setup at slow;      open
     runs to the center line of            flat timing
     ``u_part1``, so ``in_rx`` may stand
     farther east still. Its paths meet
     timing with margin, and the fence was
     not narrowed.
F4   Section 16.2 is unchanged. Detailed   router's violation count     open
     routing of the spine ends clean, and  and sign-off ``drc`` on
     a change that adds spine nets must    the routed top
     check the middle cut.
F5   Section 14.7 gives the built reach    spare report of each level   closed
     beside the grid's, 554.0 um at the
     top and 221.6 um in the partition.
F6   Section 14.7 takes a tree net with    spare report with its bad    closed in
     room, or the group's buffer, for      cases (tie over 20 pins,     2.1
     ``RESET_B`` and ``SCE``, and the      used flop on a full reset
     spare report now counts each tie      net, open input); 2.1 spare
     cell's fan-out against 20 pins, what  report: worst tie 20 pins,
     a free group puts on its tie-low,     reset and ``scan_en`` nets
     and the load on each tree net that a  of the used flops at 5 to 8
     used spare joins against 8. The       loads
     proposed three tie-lows a group were
     not built.
F7   Section 15.3 hangs at most two new    clock room report of each    closed
     flops on a leaf and spreads more      level for the layout
     over neighboring leaves.
F8   Section 14.8 states the rule, and     sign-off ``antenna`` on the  closed
     the diode script's comment is         2.0 top, which passes
     corrected. The top keeps its diodes
     beside the drivers of partition
     inputs.
F9   Not changed. Sign-off's electrical    sign-off ``electrical``,     open
     check counts no antenna diode as a    which passes
     load and passes, but a net of the
     reset tree drives 8 cells and 2
     diodes.
F10  The configuration fence moved to the  flat timing port budgets;    closed
     middle of the spine, and the bus to   sign-off ``slack``
     ``u_part3`` arrives at 1.56 ns
     against 2.0 ns in flat timing. The
     margin table still has no top hold
     row.
F11  Sections 15.1 and 16.2 and the        tap report; hand-off pin     closed
     integration notes give the 2.0        report
     outline.
==== ===================================== ============================ ========

5 Review of the release 2.1 change and its spare plan
=====================================================

Release 2.1 adds ``REVISION`` at address 3 of space 0 and a sequence
number in bits 28-25 of word 0 of every frame record, as a change in metal
on the routed 2.0 top made with its spare cells. The change was reviewed
by a reviewer who had no part in it, against the requirements, the 2.1
text of the specification (sections 6.1, 8, 14.7 and 14.9) and of the
interface description (sections 2.3 and 4), the RTL patch, the gate-level
patch with the signals that it taps, and the patch's reports of used
spares, changed nets and the reset, scan enable and chain connections. The
routed 2.0 top, its sign-off run (open only on the mutant check, setup
+0.582 ns at slow and hold +0.112 ns at fast), the routed change and its
equivalence job, which ends EQUIVALENT, were read without writing into the
build.

The data function of each changed register and of the four new flops in
the patched layout netlist was evaluated for every combination of its 4 to
18 register and port inputs and compared with the patched synthesis. All
ten are exact. The XOR on response bit 0 is exact because the 2.0 register
read returns 0 at address 3, so the old data is 0 in every state in which
the revision term is 1, the unused state codes 6 and 7 of the
configuration controller included. The multiplexer on bit 9 forces a 1 and
needs no such condition. The inverter that drives the data pin of
``cand_data[28]`` loads nothing else, so feeding it the old input ANDed
with the complement of the new term gives the old data ORed with that
term.

The routed 2.0 top was timed read-only at slow and fast on the flow's
extraction and on sign-off's, the patched and the 2.0 database on
placement estimates, and the routed change on the flow's extraction. The
scan chains of both netlists were traced, and the two layouts were
compared net by net in DEF and layer by layer in GDS. The revision cone
lies in group 9, 64 um from its flops and the nearest group to them. The
sequence cone takes 8 cells from group 11 (59 um from its flops), 7 from
group 4 (584 um) and 4 from group 5 (1,017 um). The DEF of the change
differs from 2.0 only in the 52 changed nets, whose old wires all lay on
Metal2 and Metal3, so no changed net had wires on a held layer. Their new
wires take 15.9 mm of Metal2 and Metal3, against 1.8 mm removed.

The slack at the changed data pins is listed below in ns, at slow for
setup and at fast for hold. The estimate adds to the 2.0 slack the change
in slack between the patched and the 2.0 database on placement estimates.
The 2.0 sign-off column is setup on sign-off's extraction, and the routed
setup and the 2.1 hold are the change as routed, on the flow's extraction.

======================== ========= ========= ========= ========= ========= =========
Data pin                 2.0       2.0       2.1       2.1       2.0       2.1
                         setup     sign-off  estimate  routed    hold      hold
======================== ========= ========= ========= ========= ========= =========
``response_data[0]``     2.307     2.137     1.83      1.183     0.256     0.403
``response_data[9]``     1.770     1.568     0.85      0.565     0.238     0.524
``cand_data[25]``        2.874     2.692     2.66      2.592     0.407     0.259
``cand_data[26]``        2.922     2.767     1.35      1.847     0.413     0.498
``cand_data[27]``        2.906     2.738     0.23      0.678     0.384     0.667
``cand_data[28]``        3.113     2.963     1.02      1.480     0.386     0.570
sequence flops                               0.88      1.188               0.259
======================== ========= ========= ========= ========= ========= =========

The sequence flops' row gives the least of the four. At fast every changed
path keeps at least 4.2 ns of setup, and at slow at least 0.56 ns of hold.
The new shift hops hold 0.202 to 0.359 ns at fast, and the four chain
flops behind the inserted ones gained hold, against the 0.10 ns repair
target. ``response_data[9]`` becomes the top's thinnest setup path, at
0.565 ns against the 2.0 top's worst of 0.57 ns, because its old data net
and the spare multiplexer now run about 200 um each way to group 9. Sign-
off's extraction took 0.15 to 0.20 ns off these pins on 2.0, which leaves
about 0.36 ns.

Every used flop's ``RESET_B`` joins a net of the synchronized reset tree
below the test-mode multiplexer (``net18843``, ``net18837`` and
``net18845``, with 8, 7 and 5 sinks after the change), and its ``SCE`` a
net of the ``scan_en`` tree (``net15385`` with 8 sinks and ``net15361``
with 7). On estimates, recovery keeps 2.4 ns at slow and removal 1.1 ns at
fast. The flops of group 11 hang on a free-running leaf of the east spine
tap and those of group 4 on one of the output region's tap. Each flop
joined a chain of its own (chains 3 to 6), ahead of a flop in an output
segment of 67, three on their own leaf and ``spare_4_flop1`` 80.5 um from
a flop on another leaf. The output segments then hold 67 or 68 flops, as
section 11.2 requires, and the chains 1,633 to 1,639, so a full load still
takes 1,639 shift cycles. The findings are listed below.

==== ============================= ======== ============================== ==========================
ID   Failing case                  Severity Fix                            Covered by
==== ============================= ======== ============================== ==========================
R1   The sequence cone reaches     medium   Map the word gates first, each sign-off setup at slow on
     group 5, 1,017 um from its             to the group nearest its       the changed layout (``make
     flops and nearly twice the             ``cand_data`` flop, and the    eco-signoff``); flat
     top's spare reach of 560 um.           counter after them.            timing (``make
     Each group holds one XOR,              ``word_27`` then takes group   eco-check-flat-timing``)
     multiplexer, NAND and AND-OR,          10's AND-OR, with about 1.3 mm
     and each cell takes the free           of detour instead of 2.3 mm.
     spare nearest the pins                 The next full layout gives
     already placed, so the                 each group two XOR,
     counter walks from group 4 to          multiplexer, NAND and AND-OR
     group 5 and takes ``word_27``          cells, since the counter as
     with it. The old data net of           mapped takes three XORs and
     ``cand_data[27]`` now runs             three multiplexers.
     1,166 um to group 5 and the
     a21o_1 1,119 um back, and
     setup at slow falls from
     2.906 to 0.678 ns.
     ``eco_record_0`` runs 1,138
     um on a buf_1, with a 1.19 ns
     slew. Group 10, 714 um away
     along the spine, has every
     kind free.
R2   A tap must be a net whose     medium   Drive the branch of bit 0 from flat timing (``make
     wires lie on Metal1 to                 group 8's spare buffer, about  eco-check-flat-timing``);
     Metal3, because the patch              140 um from the flop, so that  sign-off setup and
     removes a changed net's wires          the flop's own paths keep      electrical checks of the
     whole. Request address bit 0           their 2.0 load. Better, a tap  changed layout
     is therefore taken from its            may join a net with upper
     register's own output net              wires by a new branch on
     (``_1166_``) in ``u_in_rx``,           Metal2 and Metal3 alone, which
     856 um from group 9, although          reaches ``net16509`` and
     ``net16509`` carries it 76 um          ``net16510``.
     away (6 sinks, wires up to
     Metal5). The sdfrbpq_1 now
     drives 1,029 um and 237 fF
     with a 1.49 ns slew. Its
     output and the buffer behind
     it take 1.5 ns longer at
     slow, and the least setup
     slack through the flop falls
     from 3.091 to 1.183 ns. Bit 1
     runs 515 um where
     ``net16510`` lies 86 um away.
R3   The specification says that   medium   Section 6.1 of the             ``test=sequence`` with a
     the readout sees a lost or             specification and 2.3 of the   reset after record 15 and
     cut record as a gap, and the           interface say that the number  a committed frame; open
     interface that a gap means a           starts again at 0 after every
     lost or cut record. A reset            reset, that gaps count only
     restarts the number at 0.              between resets that the
     Records 0 to 15 leave, a               readout is told of, and that a
     frame is committed, and a              loss at a reset shows no gap
     reset clears it before its             when the number stood at 15. A
     record. The first record               flag for the first record
     after the reset carries 0,             after reset (bit 59, one more
     which follows 15, so the loss          spare flop) would show every
     shows no gap. After a reset            reset.
     at any other number the
     readout sees a gap though
     nothing was lost.
R4   The interface says that a 2.0 low      Say that ``REVISION`` tells    open (text only)
     part is told from a 1.x part           2.1 from every earlier
     by bits 24-16 of the frame             release, that 1.1 and 2.0
     records, and the integration           cannot be told apart, and that
     notes that a 1.0 part holds            a readout must not check bits
     them at 0. Parts of 1.1 send           28-25 for 0.
     the same count, so 1.1 and
     2.0 are alike at every port,
     and a 1.0 part looks like
     either while no center passes
     ``THRESHOLD``. A readout
     written to the 2.0 text,
     which gave bits 55-25 as 0,
     rejects a 2.1 record from the
     second one on.
R5   The register table of the     low      Widen the reset column.        open (no check reads the
     interface description                                                 documents)
     (section 4) puts 0x0201 in
     the five-character reset
     column, so the table is
     malformed and a
     reStructuredText reader drops
     it.
R6   The specification and the     low      Four masks (Via1, Metal2,      sign-off frozen check of
     integration notes give five            Via2, Metal3), with Metal1     the change with Metal1
     new masks, Metal1 to Metal3            added to the held layers of    held; open
     and Via1 and Via2. The GDS of          the change's sign-off
     the change differs from 2.0            configuration.
     only in Metal2 and Metal3 and
     in 80 Via1 and 515 Via2 vias
     added or removed, and a
     flattened comparison around
     every changed via finds
     Metal1 unchanged, since each
     Via1 lands within its cell's
     pin. Sign-off's frozen check
     holds only Via3 and up, so
     nothing proves it.
R7   Section 14.7 still puts a     low      One rule in section 14.7 and   scan shift simulation on
     spare flop ahead of the                the integration notes, and a   the changed layout (``make
     nearest chain flop and says            sentence that test patterns    eco-check-scan``)
     that the shift count grows by          for 2.1 are generated from the
     one, as section 12 of the              2.1 netlist.
     integration notes does, while
     the next paragraph and
     section 13 of the notes give
     a chain of its own and an
     unchanged 1,639-cycle load.
     Chains 3 to 6 each gain a
     flop, so every bit behind the
     insertion points moves by one
     and 2.0 test patterns load
     those chains one bit off. No
     text says so.
==== ============================= ======== ============================== ==========================

None of these fixes was in the change when it was reviewed, so every check
in the last column must pass on the layout that follows them. The sign-off
run of the changed top was not part of this review.

The findings were resolved as listed below, on the layout that the change
stages give from the release commit (records "Release 2.1 as a
metal-only change on the 2.0 top" and "Release 2.1 from a clean
checkout").

==== ===================================== ============================ ========
ID   Resolution                            Covered by                   State
==== ===================================== ============================ ========
R1   Not taken. With each cell that        sign-off electrical check    open
     joins a changed flop's data placed    of the layout with the fix,
     by that flop and the word cells       which failed
     mapped first, ``word_27`` stood in
     group 10, but count bit 2 then ran
     1,960 um from group 4 to groups 10
     and 5 and the ``RECORD_0`` copy
     1,452 um. Sign-off's electrical
     check failed on both: 390.9 fF on
     ``spare_4_flop0/Q`` and 311 fF on
     ``spare_11_buf/X`` at slow, against
     300 fF. The change keeps
     ``word_27`` in group 5, where
     ``cand_data[27]`` has +0.373 ns of
     setup at slow in sign-off. Spare
     groups with two cells of a kind are
     left to the next full layout.
R2   A spare buffer of group 8 copies      sign-off setup and           closed for
     address bit 0 beside its register,    electrical checks; flat      bit 0
     so the register drives a short        timing
     branch. Bit 1 keeps its tap 515 um
     from group 9. A branch on Metal2 and
     Metal3 onto a net with upper wires
     was not built, since the change
     reroutes a net whole.
R3   Section 6.1 and the interface's       bench ``test=sequence``      text and
     section 2.3 say that the number       since release 2.4: records   test
     restarts at 0 at every reset, that a  0 to 15 leave, a committed   closed;
     gap counts between resets, and that   frame is cleared by a reset  flag not
     a record cut at 15 shows none. The    before its record, and the   taken
     flag in bit 59 is not taken. It would first record after the
     change the RTL and layouts of every   reset carries 0; the same
     level that carries the 2.1 function,  with the number at 6
     bit 59 is 0 in every record that
     readouts already take, and a readout
     counts gaps only between the resets
     that it is told of.
R4   The interface (sections 2.3 and 4)    -                            closed
     and the integration notes say that
     ``REVISION`` tells 2.1 from every
     earlier release, that 1.1 and 2.0
     are alike at the ports, and that a
     readout must not require bits 28-25
     to be 0.
R5   The reset column is widened, and the  documents read without a     closed
     table reads.                          table error
R6   The change needs four masks: the      mask check of the change     closed
     project's mask check compares the     (``make eco-check-masks``),
     merged shapes of every layer of the   seen to fail with Metal3
     2.1 GDS with 2.0's and holds every    held
     layer but Via1, Metal2, Via2 and
     Metal3. Sign-off's frozen check
     cannot hold Metal1, since it counts
     a new Via1 as a change there (40
     changes in a run with Metal1 held).
R7   Section 14.7 and the integration      scan shift simulation of     closed
     notes give one rule, a chain of its   the changed layout
     own for each used flop, and say that
     2.1 test patterns come from the 2.1
     netlist.
==== ===================================== ============================ ========

6 Review of the 160 MHz grade's plan
====================================

The plan of the 160 MHz grade in section 17 was reviewed against the
requirements and the budgets, memories, margins and targets of sections 12
to 16, by a reviewer who had no part in it. The grade's draft constraints
and sign-off configurations, the starting-point tables of section 17.1
and the 2.0 reports were read. Short timing sessions were
run read-only on the routed 2.0 layouts at 6.25 ns, flat and per level, at
slow and fast, on sign-off's extraction, with the grade's constraints, its
partition budgets and the budget check of the flat timing script. No
layout of the grade was built and sign-off was not run.

Also worked through and found sound were the setup sum of the partition's
budgets (4.15 + 2.5 = 6.65 ns against 6.25 + 0.35 ns), the boundary's hold
in all four placements (flat hold from 1.47 ns at slow and 0.53 ns at
fast), the scan budgets at the 3.125 ns half period (each copy sees
``scan_in`` at 3.16 to 3.85 ns against 2.625 to 4.65 ns), the memories'
input hold and read-data hold under the planned leads, the area
arithmetic of section 17.4, the frame interval and latency in cycles, the
static IR drop at the faster clock (about 1.0% at the top, the 0.91% of
2.0 scaled by 7.0/6.25) and the locked limits of both levels, whose die
areas the 2.0 outline meets.

The findings are listed below. G1 to G8 come from the review of the
grade's first outline and are fixed in section 17. G9 to G15 come from
this review.

==== ============================= ======== ============================== ==========================
ID   Failing case                  Severity Fix                            Covered by
==== ============================= ======== ============================== ==========================
G1   The correction table's read   high     Every memory clock pin gets a  starting-point run by
     register had +0.582 ns at 7.0          planned arrival ahead of its   class; sign-off setup at
     ns and has -0.173 ns at 6.25           read registers, within the     slow on trg_top_160
     ns on the same layout. With            skew target and below the
     the register at the pins               taps, and memory reads get a
     about 0.30 ns is left before           repair margin of their own
     the clock tree, which the 2.0          (17.3).
     tree used, and sizing the
     data side gains about 25 ps.
G2   The routed partition reads    high     The check stays. Section 17.4  floorplan check on the
     54.64%, which leaves 2,696             gives the cell-area budget and routed trg_part_160; area
     um2 of cells under the                 how repair spends it, with     at synthesis, global
     floorplan check's 55.0%, and           each repair bounded to 55.0%.  placement and routing in
     a hold margin change alone                                            the record
     once reached 55.3%. The first
     outline only reported
     utilization, yet asked every
     own check to pass.
G3   ``pix_valid`` runs about      medium   ``in_rx`` is placed near the   sign-off port timing of
     1,450 um through three                 west pins inside the unchanged ``pix_*`` on trg_top_160;
     repeaters to the busy                  input fence (17.5), as amended the output-path check
     register and keeps about 0.06          by G11.
     ns at 6.25 ns on the flow's
     extraction, under the top's
     0.40 ns repair margin.
G4   The grade's top carries the   high     The top is tested by the 2.1   sign-off lock and bench on
     2.1 sequence number, so the            patch's bench and the          both grade levels
     2.0 cases expect word 0 of             partition by the 2.0 bench and
     record 1 as                            cases, both as locked (17).
     0x14000000003a0101 where the
     top sends 0x14000000023a0101,
     and every locked run fails.
G5   The locked pending row ``*``  medium   None in the locked list. The   pending list of the
     also matches rows of the 7.0           release allows no pending row  release record; the DEF
     ns levels, so it could open            for the 7.0 ns levels beyond   comparison in ``make
     the two checks that would see          their tool rows, and their     checks``
     a 7.0 ns build changed by an           final DEFs are compared with
     edit of a shared flow script.          those of release 2.1 (17.6).
G6   Budgets derived from the      medium   Every budget from the period   sign-off sdc and timing in
     period stayed at 7.0 ns: the           is derived again (17.2), and   both modes on both grade
     lockup latch opens at 3.125            the locked limits hold the     levels; reset timing check
     ns, not 3.5 ns, the reset              longest ``set_max_delay`` to
     bound read 7.0 ns, and                 6.25 ns.
     partition reset recovery
     keeps about 0.02 ns at 6.25
     ns.
G7   With the top reading the      low      The top names the partition's  sign-off levels on
     partition's RTL from the               files by their ``rtl/`` paths, trg_top_160
     patched copy and the                   which the 2.1 patch does not
     partition's run reading                touch (17).
     ``rtl/``, the levels check
     finds no common path.
G8   ``REVISION`` reads 0x0201 in  low      The integration notes say that the integration notes
     both grades, and capture at            software cannot tell the
     the 25 MHz shift clock                 grades apart and that a part
     screens no part at 6.25 ns.            is screened with capture
                                            pulses at 6.25 ns and
                                            ``scan_en`` low.
G9   Section 17.2 takes the whole  medium   Outputs 4.35 ns and inputs     sign-off setup at slow on
     0.75 ns from the chain's               2.30 ns, 6.65 ns against the   trg_part_160; flat
     input side (4.30 to 3.55 ns)           6.60 ns that setup needs. The  timing's budget check at
     and none from the outputs,             column outputs then keep 0.355 6.25 ns
     and counts 0.6 ns of channel           ns and the chain inputs 0.300
     where section 12.4 has 0.05            ns, and flat timing sees at
     ns. On the 2.0 partition with          most 3.59 ns on
     the grade's budgets,                   ``chain_out_*`` and 1.43 ns on
     ``chain_in_tnum[0]`` to the            the inputs. The channel is
     merge register                         given as 0.05 ns.
     ``chain_out_score[12]`` keeps
     0.100 ns and 14 chain inputs
     stand under the 0.25 ns
     repair margin, while
     ``col_out_data[26]`` keeps
     0.555 ns.
G10  Section 17.2 moves 0.3 ns of  medium   The share moves by 0.2 ns, to  flat timing's budget check
     the reset to the top because           3.3 ns, and the specification  at slow (``rst_n`` of each
     its tree had 0.73 ns to spare          quotes the flat figures. The   copy); reset timing check;
     at 3.5 ns. That is the slack           top's repair holds its side of sign-off recovery at slow
     against the 2.0 partition's            every partition port to the    on trg_part_160
     timing view. The flat budget           budget less its margin, so it
     check reads ``rst_n`` at               shortens the branch to
     ``u_part0`` at 3.05 ns at              ``u_part0``.
     slow (1.97 to 2.39 ns at the
     other copies), so at 3.2 ns
     the top keeps 0.15 ns, under
     its 0.40 ns margin.
G11  Section 17.5 puts all of      high     Only the busy cone goes into   flat timing at 6.25 ns at
     ``in_rx`` in a box at the              the box: the ``pix_*`` capture slow, configuration class
     fence's west end. On 2.0, 103          and framing registers and      and the correction table's
     of its 152 registers                   ``pix_busy``. The request      enable; sign-off setup at
     (``request_valid``,                    registers stay free to stand   slow on trg_top_160
     ``request_write``,                     by the configuration fence.
     ``request_address`` and 23
     bits of ``word_data``) stand
     in the spine at 1,400 to
     2,280 um beside the
     configuration fence. They
     start the paths to the
     correction table's enable
     (0.558 ns at 6.25 ns), to
     ``read_done`` (0.726 ns) and
     to the configuration
     responses (0.807 ns). In the
     box ``request_valid``'s net
     grows by about 1.3 mm. Its
     repeaters took 0.99 ns over
     its first 823 um, and at a
     third of that rate the enable
     loses 0.5 ns and fails with
     the 0.30 ns memory lead.
G12  The move rule of section      medium   Each memory takes a net inside flat clock check on the
     17.3, applied to the 2.0               a window, not the one nearest  grade (skew, 0.6 ns);
     tree, puts banks 0 and 2 at            a point: lead enough for its   sign-off electrical check
     1.316 ns while the latest              reads (for the table see G13), on trg_top_160 (fan-out);
     sink stays at 1.906 ns (a              and no clock pin more than     the clock stage's report
     register of ``u_cfg_ctrl``),           0.42 ns before the latest      of planned and reached
     a skew of 0.590 ns. Tree               sink. Both pins of a two-port  arrivals
     levels above a leaf lie 0.15           memory count against the
     to 0.18 ns apart, so the               fan-out of 8, and the flat
     nearest level can pass the             clock check gives the skew.
     plan by about 0.08 ns (bank
     3's B port reaches 0.36 ns),
     and the bound of 0.28 + 0.30
     ns becomes 0.66 ns. The
     fan-out reason counts one pin
     a memory, but banks 3 to 6
     bring seven pins to one net
     of the input tap's tree,
     which then drives exactly 8.
G13  Section 17.3 gives the        medium   The specification quotes the   flat timing at 6.25 ns at
     table's enable 0.558 ns and            table's input slacks from flat slow (table inputs and
     every other memory input over          timing and gives its lead as a reads); sign-off setup at
     2.9 ns. Flat timing reads the          window, 0.26 to 0.39 ns, in    slow on trg_top_160
     enable at 0.475 ns (0.558 ns           which read and enable both
     is the top alone), and the             keep 0.10 ns. The enable path
     table's address at 0.998,              takes the memory reads' repair
     write enable 1.240, data               margin of 0.10 ns.
     1.565 and read enable 1.608
     ns. Enable and read share
     about 0.30 ns: a lead L
     leaves the read -0.173 + 1.05
     L and the enable 0.475 - 0.95
     L. The lead that the rule
     reaches on the 2.0 tree, 0.33
     ns, leaves the enable 0.16
     ns.
G14  Section 17.2 says both sides  low      None to the budgets, which are flat timing's budget check
     of the configuration bus meet          in nanoseconds and hold as at  at 6.25 ns at slow
     its 7.0 ns budgets with over           7.0 ns. The text quotes the
     0.8 ns at 6.25 ns. The flat            flat figures, 0.27 ns on the
     budget check reads                     top's side, which the grade's
     ``cfg_addr`` at ``u_part0``            top must keep while ``in_rx``
     at 1.73 ns and ``cfg_wdata``           and repair change.
     at ``u_part3`` at 1.71 ns
     against 2.0 ns, and
     ``cfg_rvalid`` from
     ``u_part3`` at 2.02 ns
     against 2.5 ns. The 0.807 ns
     is the top's own worst
     configuration path.
G15  Section 17.6 says the bench   low      None. Sign-off adds            sign-off bench on both
     measures the frame interval            ``+period_ns`` of the design   grade levels
     and latency at its 6.25 ns             file's clock to every bench    (``bench_frame_cycles``,
     clock. The bench runs at 7.0           run, and both grade design     ``bench_latency_cycles``)
     ns unless ``+period_ns`` is            files give 6.25 ns. Section
     given, and no run of either            17.6 now says so.
     grade's configuration gives
     it.
==== ============================= ======== ============================== ==========================

The fixes of G9 to G14 are in section 17 of the specification. Each
check in the last column runs on the grade's layouts that follow them,
and the release record gives its result. The bound of G12 was first set
to 0.55 ns, and the first routed top then read 0.644 ns of flat skew,
0.12 ns more than the clock stage's estimate, so it stands at 0.42 ns.

7 Open findings on the 160 MHz grade
====================================

The findings left open by the earlier reviews were worked again on the
grade's routed layouts. The 7.0 ns levels rebuild as released, so their
state there is unchanged.

======= ================================== ========================= ===========
Finding State on the grade                 Run                       Grade
======= ================================== ========================= ===========
F3      The busy register of ``in_rx`` and flat timing at 6.25 ns    closed
        the logic of its data input stand  (pixel class +0.545 ns,
        in a box by the ``pix_*`` pins.    +0.193 ns at the start)
F4      The middle cut of the spine        the cut check on the      open
        carries 359 nets, 163 of 233       grade's top; sign-off DRC
        Metal3 tracks (70.0%) and 196
        Metal5 tracks (84.1%) against the
        85% limit, where 2.0 had 150 and
        195. Detailed routing ends clean.
F9      The change stage splits every net  the fan-out count of the  closed
        into a partition that its diodes   grade's routed top; the
        take past 8 loads (two nets), and  floorplan check
        no signal net of the grade's top
        drives more than 8 input pins,
        spare ties aside.
R1, R2  The grade places the 2.1 logic     not applicable            -
        with the rest of the netlist, so
        the spare group of R1 and the tap
        of R2's address bit 1 do not
        exist in it. Both stay open on
        release 2.1.
R3      The sequence run of the 2.1        bench ``test=sequence``   test closed;
        patch's bench has had the case     since release 2.4, on     flag not
        since release 2.4, on the          ``trg_top_lp`` (and on    taken
        derivative's levels as on the      ``trg_part_lp`` in 2.4;
        other levels with the 2.1          since 2.5 that level has
        function. The flag in bit 59       a bench of its own)
        stays out, as in section 5.
======= ================================== ========================= ===========

8 Review of the power-recovered derivative
==========================================

The plan of the derivative in section 18, its patch over the 2.1 sources,
its sign-off configurations, the starting-point record and the assertion
check were reviewed against the requirements and the specification by a
reviewer who had no part in them. Cases were worked on the patched RTL
with the locked bench in the simulator, on scratch copies, and on the
first routed partition. P1 to P5 come from the review of the derivative's
first outline, P6 to P10 from this review, and each fix is in section 18
and in the patch.

Also worked through and found sound were the recomputed savings (the
gated registers went from 11.35 to 7.59 mW in the first routed partition,
33%), a reset in mid-traffic (every flag is reset with the chain), stalls
inside a row (there are none), a swap at column 0 (six columns without a
center follow it), configuration, which runs only while the engine is
idle, and the count of ``u_part0`` four times, whose savings all come from
the center flags and configuration strobes that every copy sees.

==== ============================= ======== ============================== ==========================
ID   Failing case                  Severity Fix                            Covered by
==== ============================= ======== ============================== ==========================
P1   The locked limits of both     high     Goals on power_mw in both      sign-off goals on
     derivative levels hold no              configurations: 116 mW at the  trg_part_lp and trg_top_lp
     power bound, and sign-off's            top, the partition's share
     power check asks only for              (21.5 mW) in its own (18.3).
     annotated activity, so a
     layout at 125 mW would pass.
P2   The bench compares record     high     Exact goals of 1,056 and 1,085 sign-off goals and bench;
     words, not their cycles, and           cycles, and an assertion for   make check-assertions
     the locked goals cap the               each change (18.5).
     interval and latency at 1,450
     and 1,470 cycles, so a wrong
     enable could pass.
P3   The routed 2.1 partition      medium   The window is the recovery's   floorplan check on the
     holds 363,566 um2 of cells,            area budget, with each         routed trg_part_lp
     and the floorplan check                saving's area beside its power
     allows 351,108 to 366,263              (18.2, 18.4).
     um2, which recovery must
     respect.
P4   Only registers and gates keep medium   Unnamed cells go to the unit   power breakdown of the
     a unit's name after flat               their outputs reach, clock and starting-point record
     synthesis, and the block               buffer cells by kind; merge
     counts u_part0 four times,             and chain savings count as
     whose chain input is the               nothing (18.2).
     start word.
P5   The kit bounds every net to a low      Leaf fan-out is not changed;   clock room check; sign-off
     fan-out of 8 and the room              clock savings come from gates  slew and fan-out
     check asks for two free                and buffer sizes (18).
     places, so a leaf already
     holds six sinks at most.
P6   Five assertions compared the  medium   Each assertion now states on   make check-assertions,
     center flags with each other           the data that a register is    seven faults
     and two others only enable             read only in the cycle after
     wires. A stage clocked from            it loaded, and each fault
     the wrong gate passed all              takes a gate enable or a
     eight in 44 runs, and the              register clock from the wrong
     faults edited only the wires.          stage (18.5).
P7   The plan said the exact cycle low      Section 18.5 says what the     the plan's text
     goals fail a register added            goals catch, and names the
     to any path. A wrong score             data assertions for the
     enable gives 1,085 and 1,056           stages.
     cycles with BENCH FAIL, since
     the top sets both figures.
P8   center_stage[6] fed nothing   low      Five flags, [5:1], and the     sign-off rtl and equiv on
     and synthesis dropped it,              plan counts five (18.2).       trg_part_lp
     while the plan counted six
     flags.
P9   test_mode forces every gate   low      Kept, as for the block's other integration notes, section
     open in scan, so a stuck               gates (section 11). The plan   15
     enable of a stage gate shows           and the integration notes
     in no scan pattern while it            state it.
     stops that stage in every
     lane.
P10  The plan said every enable    low      Section 18.2 names it and      sign-off clock-gating
     comes from a register. The             holds it to the configuration  checks on trg_part_lp;
     write data's enable comes              budget.                        flat timing
     from cfg_sel and cfg_write at
     the ports (2.876 ns setup,
     0.222 ns hold at the gate).
==== ============================= ======== ============================== ==========================

9 Open findings on the derivative
=================================

The findings left open by the earlier reviews were worked again on the
derivative's routed layouts. The derivative places ``in_rx`` as release
2.0 did, without the grade's box by the pins.

======= ================================== ========================= ===========
Finding State on the derivative            Run                       Derivative
======= ================================== ========================= ===========
F3      ``in_rx`` stands where the placer  flat timing at 7.0 ns     open
        puts it, away from the ``pix_*``   (setup +0.602 ns over the
        pins, and meets timing.            block)
F4      The middle cut of the spine        the cut check on the      open
        carries 365 nets, 155 of 233       derivative's top;
        Metal3 tracks (66.5%) and 202      sign-off DRC
        Metal5 tracks (86.7%) against the
        85% limit. Detailed routing ends
        clean.
F9      The change stage splits every net  the floorplan check of    closed
        into a partition that its diodes   the derivative's top
        take past 8 loads (three nets).
R1, R2  The derivative is laid out anew,   not applicable            -
        so the spare group of R1 and the
        tap of R2 do not exist in it.
R3      The block bench's sequence run     bench ``test=sequence``   test closed
        has the case since release 2.4,    on ``trg_top_lp`` since
        as section 7 states.               release 2.4
======= ================================== ========================= ===========

10 Review of the partition testbench
====================================

Release 2.5 gives the derivative's partition a testbench of its own
(specification section 20). The architecture's design review, in its
part "Design review of the partition testbench (release 2.5)", found
four faults in the plan for it, B1 to B4. Each was fixed in the plan
before the bench was written, and each has the test or run below.

==== ============================= ======== ============================== ==========================
ID   Failing case                  Severity Fix                            Covered by
==== ============================= ======== ============================== ==========================
B1   A bench that checks every     high     The function runs hold         sign-off gatesim of
     output in every cycle,                 ``scan_en`` low and leave the  ``trg_part_lp``: all six
     ``scan_out`` included, fails           scan outputs unchecked         runs pass on the
     every gate-level run: the              (interface section 3.5); the   synthesized and the final
     RTL ties ``scan_out`` low,             scan shift check covers the    netlist, from three random
     but in the final netlist it            chains.                        starts and from all ones
     follows the last flop of its                                          (12 of 12); make checks
     chain. CI runs no gate-level                                          GRADE=_lp (scan shift)
     simulation, so only a whole
     sign-off run shows it.
B2   The interface allowed an      medium   Interface section 3.4 states   every run of the partition
     access in every cycle. An              seven input rules (reset,      bench with its rule checks
     access during pass 0 makes             test_mode, center, window,     quiet; make
     the next swap load pass-0              chain, access, pass) before    check-part-rules: six
     words for pass 1, and a chain          any case was written, and the  clean runs and seven
     word with no center                    bench checks them on its own   broken drivers, each
     ``PART_DELAY`` cycles before           drivers.                       failing on its own rule
     merges a key that the
     derivative holds and 2.1
     reloads.
B3   Only survivors 5 and 12 can   medium   The plan counts on 5 and 12    sign-off mutants of
     be shown by legal inputs; 8,           (27 of 30). 8, 16 and 20 stay  ``trg_part_lp``: 5, 12,
     16 and 20 need a chain word            listed with these reasons; no  100 and 111 caught by the
     right after a short reset, a           case uses a forbidden input.   ``reset`` run
     swap within three cycles of
     an access, or ``test_mode``
     high at an edge.
B4   The partition's exact cycle   low      The goals stay at              sign-off goals of
     goals would measure the                ``trg_top_lp``, where the      ``trg_top_lp`` (1,056 and
     stimulus: its chain marks and          block measures them; the       1,085 cycles); the
     frame spacing follow the               partition's configuration      partition bench's
     replayed inputs, and would             drops them with the reason in  per-cycle comparison with
     not move if a lane stage were          a comment.                     the model
     a cycle late.
==== ============================= ======== ============================== ==========================


11 Review of the folded derivative
==================================

Release 3.0 folds the power-recovered block into a near-square outline
(specification section 21). The architecture's design review, in its
part "Design review of the folded derivative (release 3.0)", worked the
plan's first cut against the requirements, the specification's
floorplan, outline and budget sections, the 4:1 top's floorplan and
clock scripts, the partition's budgets, the 2.3 records and the kit's
memory abstracts. It found four faults, O1 to O4. Each was fixed in the
plan, and each has the run below.

==== ============================= ======== ============================== ==========================
ID   Failing case                  Severity Fix                            Covered by
==== ============================= ======== ============================== ==========================
O1   The first cut left the top    high     Each fence is sized from its   the floorplan run of the
     1.22 million um2 in a 470 um           measured cells and memories    folded top, the
     column (die 2,083 x 2,132 um,          at 52%, with the memories on   utilization check on its
     goal 4.6 million um2). The             end: a column of 722.40 um, a  routed layout and sign-off's
     nine memories (548,399 um2)            die of 2,334.72 x 2,131.92 um  die-area goal
     and the cells that the 4:1             and an area goal of 5,000,000
     derivative routed with                 um2 (21.1, 21.3).
     (284,585 um2) already fill
     68% of it, and the input
     region's memories alone
     68.6% of that region.
O2   Laid flat, a memory leaves    high     The input memories stand on    global routing of the
     only east-west Metal5 over             end in two pin-facing pairs of folded top with no
     it, but the fold turns the             columns around 60 um lanes,    overflow, and its
     column's traffic north-south:          where Metal2 and Metal4 run    congestion map in the
     about 220 nets must pass a             free and Metal5 crosses the    layout record
     row of banks with 210 tracks           memories (21.4).
     in the lane and halos.
O3   ``u_part3``'s chain word and  low      A repeater stands by each of   sign-off's slew and
     eight scan outputs leave 17            those pins, and ``res_store``  capacitance checks and the
     to 180 um above the spine,             stands in the output fence's   flat timing script on the
     below the result store, and            east strip below the store,    routed top
     would drive 118 to 281 um of           facing the band (21.3).
     top wire (20 to 49 fF) from
     drivers sized for 10 fF.
O4   The allowance for the turn    medium   The partition's budgets are    ``trg_part_lp``'s sign-off
     dropped the 0.20 ns derate.            derived again from its         run with the new set and the
     The released set (7.40 ns)             measured arrivals, one set for flat timing script on
     leaves 0.10 ns of wire, and            all eight placements, and the  every hop of the folded
     the turn, about 490 um with            released layout is checked     top
     a repeater, takes about 0.35           against it with its DEF
     ns at slow, so no floorplan            unchanged (21.9).
     could meet the set there.
==== ============================= ======== ============================== ==========================


12 Review of the smaller derivative
===================================

Release 3.1 stores frames in seven single-port banks and sizes a smaller
outline from the top's needs (specification section 22). The
architecture's design review, in its part "Design review of the smaller
derivative (release 3.1)", worked the plan's first cut against the
requirements, the specification's frame store, scoring, budget and
outline sections, the partition's input rules, the frame store and
column generator RTL with both patches, the block testbench and the
kit's memory abstracts and Liberty files. It found four faults, S1 to
S4. Each was fixed in the plan, and each has the run below.

==== ============================= ======== ============================== ==========================
ID   Failing case                  Severity Fix                            Covered by
==== ============================= ======== ============================== ==========================
S1   The first cut sized the input high     The region is sized from the   the floorplan run of
     region from its cells alone,           fence's cells and memories at  ``trg_top_sp``, the
     470 um. The check counts               52%, about 640 um with three   utilization check on its
     cells and memories over the            memory columns. The die is     routed layout (50.5%),
     fence, which reaches the               about 4,044 x 1,118.88 um,     sign-off's die-area goal
     middle of ``u_part1``: about           under an area goal of          (4,557,512 um2 with a
     423,000 um2 in 625,000 um2             4,600,000 um2 (22.6, 22.7).    669.60 um region as
     reads 67.6% against 53%.                                              built)
     Eight memories on end need
     three columns, not two.
S2   A commit held for groups 68   high     Commit, ``engine_idle`` and    the locked ``threshold``
     and 69 came about six edges            the capture keep the timing of and ``workload`` runs on
     late. The threshold run's              2.3, and the writer drains the ``trg_top_sp``, and
     write behind frame 0 would             last groups after the commit.  ``word_written_before_read``
     then apply to frame 0, and             Pass 0 first reads them about  in every run
     frame 1's header would change          340 columns later (22.1).
     the slot and number before
     their capture, giving record
     0 a wrong frame number.
S3   A write delays the data of    high     ``col_gen`` takes              the ``workload`` run, the
     every later column but not             ``read_wait``, holds its       ``writer`` run's writes on
     the marks that ``col_gen``             sequencer, sends an invalid    a frame's last column and
     carries beside it, so centers          column, and qualifies its      a pass's first column, and
     after a pass's first write             last-column, start and         ``workload_sp`` on the
     are scored one column off.             slot-free events by the wait   partition bench
     Holding the sequencer alone            (22.2).
     keeps a last column two
     cycles and frees the slot
     twice.
S4   Five hazard runs exceed the   medium   The hazards share one run. The the block bench's
     command's 12 on a bench of             specification states that      ``writer`` run with the
     11. No case can show shift,            shift may write the banks and  four assertions of 22.3,
     and the bank enables are scan          why that is harmless (22.1).   ``workload_sp``, the scan
     flops that may write in                The partition run joins        shift check,
     shift, in 2.3 too. A new               ``trg_part_lp``'s              ``trg_part_lp``'s sign-off
     partition run changes                  configuration with its DEF     with its record renewed
     ``trg_part_lp``'s                      unchanged (22.10).
     configuration, which the plan
     kept.
==== ============================= ======== ============================== ==========================

A fifth fault, S5, was found in the released derivative after the
review. It is fixed in release 3.3, and it has the run below.

==== ============================= ======== ============================== ==========================
ID   Failing case                  Severity Fix                            Covered by
==== ============================= ======== ============================== ==========================
S5   Frames cut by the next header high     ``col_gen`` counts the columns the ``writer`` run's
     free their slot, so the slot           that writes hold in one        frames cut while frames
     rule does not bound the                scoring, and ``in_rx`` holds   are scored, held to both
     writes into one scoring.               the input once 210 are held,   limits (1,297 and 1,268
     Seven cut frames behind a              which bounds the latency at    cycles on the 3.3 RTL,
     frame that finds the engine            1,299 and the interval at      1,499 and 1,469 on the 3.1
     idle give it a latency of              1,269 cycles (22.4).           RTL), and the fault
     1,499 cycles, and cut frames                                          ``budget_ignored``
     behind four frames sent back
     to back give intervals of
     1,465 and 1,469 cycles.
==== ============================= ======== ============================== ==========================

13 Review of the memory built-in self-test
==========================================

Release 3.2 adds March C- on all 13 memories to the power-recovered
block (specification section 23). The architecture's design review, in
its part "Design review of the memory built-in self-test (release 3.2)",
read the plan against the requirements, the specification's reset,
test, budget and memory sections, the interface's configuration spine,
input rules and reset rules, the memory wrappers, ``cfg_ctrl``,
``reset_sync`` and ``trg_top`` RTL, the kit's memory models and Liberty
files, and the sign-off command's rules for benches and mutants. It
found four faults and one low one, M1 to M5. Each was fixed in the plan,
and each has the test or run below.

==== ============================= ======== ============================== ==========================
ID   Failing case                  Severity Fix                            Covered by
==== ============================= ======== ============================== ==========================
M1   March C- through port A of a  high     A two-port macro is tested as  the ``bist`` run's full
     bank reads ``A_DOUT``, which           it is used: writes through     BIST on healthy memories
     the wrapper leaves open, and           port A, reads through port B.  (must pass, with its
     the read-data register takes           Port A's read path and the     cycle figure), and the
     only ``B_DOUT``. Its clock             masks are left out. Each       fault check's cases in a
     gate opens only on the                 wrapper's read-data gate also  bank, written through
     functional read enable, held           opens on a BIST read. A        port A and read through
     low in BIST, so every compare          256-word memory takes 5,120    port B
     fails on a healthy chip. The           cycles (23.4, 23.5).
     correction table and result
     store are built the same way.
M2   In the first BIST cycle       high     In BIST ``cfg_ctrl`` leaves    the ``bist`` run's full
     ``bist_cfg`` writes to                 reset as the partitions do,    BIST, which tests all
     ``u_part0``, but ``cfg_ctrl``          ``in_rx`` sends it no          four template memories
     is held in reset and no                request, the spine registers   through the spine, and
     access leaves it. Releasing            take ``bist_cfg``'s access     the read-back of the
     it alone is not enough: the            and the write-data gate also   templates after it
     write-data gate opens only on          opens on its writes (23.3,
     a request's write, so every            23.5).
     w1 stores 0 and the next r1
     fails.
M3   With ``bist_start`` dropped   medium   One mode register beside the   the ``bist`` run's entries
     after the third edge of a              synchronizer takes             with ``bist_start``
     reset, a mode taken at the             ``bist_start`` at every edge   dropped at the third edge
     synchronizer's release reads           while the synchronized reset   after ``rst_n`` rises,
     0 and ``bist_done`` never              is active, a reset in test     moved outside a reset,
     rises, and registers of                mode clears it, and the mode   and held high through a
     different depth can leave the          reaches the units through a    reset in test mode
     controllers in different               buffer tree. ``bist_start``
     modes. A reset in test mode            must be steady until the third
     has no edge, so a mode loaded          edge after ``rst_n`` rises
     on edges keeps BIST through            (23.2).
     it.
M4   Mutants that hold a compare   medium   After BIST and a reset the     the command's mutant draw
     equal, keep the fail flag low          bench reads back the           at ``trg_top_bist``, the
     or fix a pattern bit shared            correction table and all four  ``bist`` run's read-back,
     by write and compare leave             template memories and checks   and the project's fault
     ``bist_fail`` low on the               the checkerboard's "0" word at check
     kit's healthy models, and the          ``cand_*``. A mutant that only
     command's bench may not reach          a failing memory shows is
     inside the design.                     answered by the fault check
                                            and listed with its case; no
                                            module is kept out of the draw
                                            (23.9).
M5   The power estimate counted    low      At most ten memories at once:  the project's BIST power
     all 13 memories in every               the input region's eight, the  script on the routed top
     cycle, but the template                result store and one template
     memories are tested one after          memory (23.8).
     another.
==== ============================= ======== ============================== ==========================
