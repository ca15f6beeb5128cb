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
C2   The specification said bits  medium   Field and rule given once      the bench's count checks,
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
