.. ===========================================================================
.. bist.rst : memory BIST design, program and diagnosis
.. ===========================================================================

==================
ctcdec memory BIST
==================

1. Design
=========

The memory BIST tests all ten macros at once through their BIST ports, at
the full core rate. Nine single-port macros share one microcode sequencer in
the ``clk`` domain, which runs March C- on each macro up to its own depth.
The two-port frame buffer has one engine per port: port B runs on ``clk`` and
port A on ``rx_clk``, and the two engines agree on their progress through
synchronized counts only. Each macro has its own output registers,
comparator and diagnosis register, which are placed next to the macro.
``mbist_port`` carries the ``keep_hierarchy`` attribute, because the nine
single-port engines hold equal values and synthesis would otherwise merge
their registers into one set driving all nine macros.

The modules are listed below.

===================== =============== ====================================================
Module                Clock           Function
===================== =============== ====================================================
``mbist_ctrl``        clk, rx_clk     top level, program copy, status, diagnosis register
``mbist_mode_ctrl``   clk or rx_clk   BIST mode synchronizer, hold, BIST enable, start, exit
``mbist_sequencer``   clk or rx_clk   linear microcode sequencer, address index, background
``mbist_port``        clk or rx_clk   macro BIST port registers, comparator, diagnosis
``mbist_fb_engine``   clk or rx_clk   frame buffer phases of one port, progress count
``sync_bit``          clk or rx_clk   two-flop synchronizer
``mbist_pkg``         --              instruction encoding, ``BUILTIN_PROGRAM``
===================== =============== ====================================================

The programs are written in an assembly language (section 2.1) in the
sources under ``bist/`` and assembled by ``scripts/bist_asm.py``. The macros
are numbered as in the diagnosis register.

===== ============== ======= ======
Index Memory         Words   Bits
===== ============== ======= ======
0     beam store     512     64
1-4   trie banks     1,024   32
5-6   bigram ways    1,024   32
7     unigram table  1,024   16
8     word history   1,024   32
9     frame buffer   256     32
===== ============== ======= ======

2. Instruction set
==================

The program uses the linear 9-bit instruction set of "A Flexible
Programmable Memory BIST for Embedded Single-Port Memory and Dual-Port
Memory", section III.1 (Instruction Set Architecture) and its Table 2. The
fields are as follows.

====== ============== ======================================================
Bits   Field          Values
====== ============== ======================================================
[8:7]  control        0 increment, 1 branch, 2 RDBranch, 3 pause
[6]    direction      0 up, 1 down
[5]    A background   0 true, 1 inverted
[4]    A operation    0 read, 1 write
[3]    B background   0 true, 1 inverted
[2]    B operation    0 read, 1 write
[1:0]  option         0 none, 1 row, 2 column, 3 terminate
====== ============== ======================================================

A March element is a run of increment instructions closed by one branch
instruction. The instructions of an element are applied in order to one
address, one access per cycle, and then to the next address. The controls
are implemented as follows.

============ ==================================================================
Control      Action
============ ==================================================================
increment    access the current address, go to the next instruction
branch       access the current address. At the last address the element
             ends and the next instruction follows. Otherwise the address
             steps and the element starts again at the same address index.
RDBranch     no access. The first time it is reached, the element that ended
             just before is run again with the data inverted. The second time,
             the next instruction follows.
pause        no access, for as many cycles as the element has addresses
============ ==================================================================

The address index counts from 0 to the last index of the sweep, and the
address is the index when the direction is up and the last index minus the
index when it is down. An instruction with option 3 ends the pass once it has
completed, as does the completion of word 15. The row and column options
select the neighbouring read address of the reference's two-port tests,
which needs both ports in one clock. The two frame buffer ports run on
asynchronous clocks here, so the options are accepted and act as none.

The single-port engines and frame buffer port A use the A fields. Frame
buffer port B uses the B fields, so a program can give the two ports of the
frame buffer different operations.

The program runs twice. The first pass uses a checkerboard background and
the second a solid background. The background value of data bit d at address
a is shown below, where p is the background bit of the instruction,
exclusive-or the RDBranch inversion.

=============== ========================================
Pass            Value of bit d at address a
=============== ========================================
1, checkerboard p xor d[0] xor a[0] xor a[2]
2, solid        p
=============== ========================================

The kit's datasheet of each macro gives ADDR[1:0] as the column address and
the upper address bits as the row address. The checkerboard therefore
alternates between neighbouring words of a row, between neighbouring rows
and between neighbouring data bits.

2.1 Assembly language
---------------------

A source holds one instruction per line, with an optional label in front and
an optional comment after a semicolon. The operands of an instruction may be
given in any order. They are listed below.

============== ================================== ===============================================
Field          Source                             Encoding
============== ================================== ===============================================
control        ``inc``, ``branch``, ``rdbranch``, [8:7] = 0, 1, 2, 3
               ``pause``
direction      ``up``, ``down``                   [6] = 0, 1
port A         ``A=r0``, ``A=r1``, ``A=w0``,      [5] the digit, [4] 0 for r and 1 for w
               ``A=w1``
port B         ``B=r0``, ``B=r1``, ``B=w0``,      [3] the digit, [2] 0 for r and 1 for w
               ``B=w1``
option         ``row``, ``column``, ``terminate`` [1:0] = 1, 2, 3, or 0 when none is given
============== ================================== ===============================================

A port operation is written as in March notation, where r0 reads the true
background and w1 writes the inverted one. ``inc`` and ``branch`` need a
direction and an operation for each port. ``rdbranch`` and ``pause`` make no
access, take an option only and have their other fields assembled as 0.
Words that the source leaves unused are 0x000.

The assembler rejects a source that the sequencer would not run as a March,
and reports the file and line of the first fault. The rules are as follows.

- An element is a run of ``inc`` closed by one ``branch``, or a single
  ``rdbranch`` or ``pause``. Every element starts with a label, and no label
  falls inside an element.
- The instructions of an element have one direction.
- An element is closed by its ``branch`` before any ``rdbranch``, ``pause``
  or the end of the source.
- ``rdbranch`` directly follows a ``branch``, which closes the element that
  it repeats.
- ``terminate`` is never given on ``inc``, where it would end the pass after
  the first address, and no instruction follows a ``terminate``.
- A program of fewer than 16 words ends with ``terminate``, because the pass
  would otherwise run on through the unused words.
- A program holds at most 16 words, a field is given at most once, and every
  mnemonic and operand is one of the table above.

Two directives describe what is not held in a program's own words.
``.program FILE`` takes the instructions of another source, and
``.phase N B=REGION A=REGION`` gives the frame buffer sweeps of phase N, with
REGION one of ``lower``, ``upper`` and ``full`` (section 5). A port that is
not named is idle in that phase. The assembler rejects a phase whose two
ports would share a row.

``python3 scripts/bist_asm.py --write bist/NAME.asm`` writes two files beside
the source, and each begins with a line that names this command.

================ ==============================================================
File             Content
================ ==============================================================
``NAME.hex``     the 16 words in hexadecimal, word 0 first, for ``$readmemh``
``NAME.lst``     the March notation of each port, the 144-bit BIST_PROG value,
                 and for each word its address, code, fields and source line
================ ==============================================================

3. Built-in program
===================

``mbist_pkg::BUILTIN_PROGRAM`` holds March C-, assembled from
``bist/march_c_minus.asm``, with the port B fields equal to the port A
fields. ``trst_n`` resets the TAP's BIST_PROG register to it, with word 0 in
bits [8:0]. The engines run the program held in BIST_PROG, so they run the
built-in program until another is loaded (section 3.1). The source is given
below.

::

    M0:     branch    up     A=w0  B=w0
    M1:     inc       up     A=r0  B=r0
            branch    up     A=w1  B=w1
    M2:     rdbranch                        ; M1 inverted, up(r1,w0)
    M3:     inc       down   A=r0  B=r0
            branch    down   A=w1  B=w1
    M4:     rdbranch                        ; M3 inverted, down(r1,w0)
    M5:     branch    up     A=r0  B=r0  terminate

The words of the listing ``bist/march_c_minus.lst`` are shown below. The
columns A and B give the background bit and then the operation bit of each
port. Words 8 to 15 are 0x000 and are never reached.

::

    word  code  ctl  d  A   B   opt   line  source
       0  094   01   0  01  01  00      7  M0:     branch    up     A=w0  B=w0
       1  000   00   0  00  00  00      8  M1:     inc       up     A=r0  B=r0
       2  0bc   01   0  11  11  00      9          branch    up     A=w1  B=w1
       3  100   10   0  00  00  00     10  M2:     rdbranch                        ; M1 inverted, up(r1,w0)
       4  040   00   1  00  00  00     11  M3:     inc       down   A=r0  B=r0
       5  0fc   01   1  11  11  00     12          branch    down   A=w1  B=w1
       6  100   10   0  00  00  00     13  M4:     rdbranch                        ; M3 inverted, down(r1,w0)
       7  083   01   0  00  00  11     14  M5:     branch    up     A=r0  B=r0  terminate

The BIST_PROG value of the built-in program is
0x00000000000000000041c01f840802f00094.

In March notation the program is {up(w0); up(r0,w1); up(r1,w0); down(r0,w1);
down(r1,w0); up(r0)}, 10 accesses per word in each pass. The solid pass runs
last and its last write element writes zero, so every macro holds zero after
a passing BIST, and the tables read zero until they are loaded again.

3.1 Loading a program through the TAP
-------------------------------------

A program other than the built-in one is assembled and loaded in the
following steps.

1. Write the source in ``bist/`` and run
   ``python3 scripts/bist_asm.py --write bist/NAME.asm``. The header of
   ``bist/NAME.lst`` gives the 144-bit BIST_PROG value.
2. Load instruction BIST_PROG (0xA) and shift the value in, bit 0 first, so
   that word 0 ends nearest TDO. Capture-DR loads the program held before,
   which is shifted out on TDO at the same time and can be compared.
3. The register takes the new program on the rising ``tck`` edge that leaves
   Update-DR.
4. Set BIST mode in TEST_CTRL (instruction 0x8, bit 1). The engines copy the
   program when the hold rises, so a program that is shifted in while BIST
   runs takes effect only at the next start.

``trst_n`` restores the built-in program. Test-Logic-Reset reached through
TMS alone keeps the loaded program.

The top-level testbench's scenario generator
(``tests/cases/scenarios/generate.py``) imports the assembler and shifts in
the words that it assembles from the sources listed below, and compares the
captured value with the program loaded before.

=================== ================================= =====================================
Source              Program                           Use
=================== ================================= =====================================
march_c_minus.asm   March C-, as built in             bist and bist_power runs
short.asm           {up(w0); up(r0)}                  bist run, abandoned and reset runs
write_only.asm      {up(w0)}                          bist run, back-to-back starts
all_fail.asm        {up(w0); up(r1)}                  bist run, every read fails
=================== ================================= =====================================

The unit testbench's short_program run gives the words of ``short.asm``
(0x094 and 0x083) directly as ``program_word``.

4. Single-port March
====================

The sequencer in ``mbist_ctrl`` sweeps the index from 0 to 1,023 and
broadcasts one command a cycle to the nine single-port engines: access, write,
address, background bit and pass. Each engine registers the command into its
macro's BIST port. The beam store's engine drops every access to an address
of 512 or above, so it runs the same March over its own 512 words while the
others run over 1,024.

The wrappers register the macro output at the macro pins, so a read sampled
by the macro at edge E is in ``sp_rdata`` after edge E+1. Each engine carries
the read flag, the address and the expected background through two
registers from its output register, compares at edge E+2 and updates the
diagnosis in the same cycle. The first failing bit is the lowest failing bit
of the first failing read, found by a six-level binary tree.

5. Frame buffer two-port March
==============================

The frame buffer's rows are its addresses with ADDR[1:0] dropped, so the
lower half (addresses 0 to 127) and the upper half (128 to 255) share no row.
Each engine runs the program, both passes, in each of its three sweeps,
in the phases given below.

======= ================= ================= ==========================================
Phase   Port B (clk)      Port A (rx_clk)   Start condition
======= ================= ================= ==========================================
1       lower half        upper half        A starts when B has copied the program
2       upper half        lower half        each port starts when the other has
                                            finished phase 1
3       whole buffer      idle              B starts when A has finished phase 2
4       idle              whole buffer      A starts when B has finished phase 3
======= ================= ================= ==========================================

The frame buffer has no program of its own. Both engines run the program
copy that the single-port sequencer runs, port B on the B fields and port A
on the A fields, so the built-in frame buffer March is the port B and port A
columns of the words in section 3. The phases are fixed logic. Each
``mbist_fb_engine`` instance in ``mbist_ctrl`` sets the region of each of its
three sweeps (``REGION_0`` to ``REGION_2``), the progress count of the other
engine that each sweep waits for (``REQUIRE_0`` to ``REQUIRE_2``) and its own
count at the start (``START_COUNT``). ``bist/frame_buffer.asm`` states the
schedule with the directives of section 2.1, as below.

::

    .program  march_c_minus.asm

    .phase 1  B=lower  A=upper
    .phase 2  B=upper  A=lower
    .phase 3  B=full
    .phase 4  A=full

The parts of the BIST and how each is held are listed below.

=================================== ============ =============================================
Part                                Held as      Compared with the sources
=================================== ============ =============================================
single-port March C-                words        word by word, ``BUILTIN_PROGRAM`` against
                                                 ``march_c_minus.asm``
frame buffer March of each port     words        word by word, ``BUILTIN_PROGRAM`` against
                                                 ``frame_buffer.asm``
frame buffer phases and regions     fixed logic  phases derived from the ``mbist_fb_engine``
                                                 parameters against ``frame_buffer.asm``
three sweeps per engine, addresses  fixed logic  not compared
of each region, two passes and
their backgrounds
=================================== ============ =============================================

Each engine publishes the number of steps that it has finished as a 3-bit
Gray count, which the other engine reads through a two-flop synchronizer per
bit. Port B counts its start and its three sweeps (1 to 4), and port A counts
its three sweeps (1 to 3). A port's count changes only after its last access
of a sweep and after its read pipeline has drained. The ports therefore never
work on the same row, and no access of one engine depends on the exact
arrival time of the other's count. Port A copies the
program from the ``clk`` domain copy once it sees port B's first count, and
the copy is static from then on.

The phases target the following faults.

- Phases 3 and 4 give each port a full March C- over the whole buffer, so
  every port's address decoder, write drivers, sense amplifiers and data path
  are tested, together with coupling between any two cells.
- Phases 1 and 2 run both ports at the same time on different rows. They
  target the faults that show only while both ports are active, such as
  shorts or coupling between the word lines of the two ports, between the
  bit lines of the two ports in one column, and disturbance of a read by a
  write on the other port. The clocks are asynchronous, so the pairs of rows
  that are accessed together are not controlled, and coverage of these
  faults is statistical.
- Writes by one port and reads by the other on the same cell are not
  applied.

Both ports read, and both are compared. Port B's result and port A's result
are merged into the frame buffer's diagnosis field when BIST ends (section 8).

6. Cycle count
==============

The count runs from the ``clk`` edge at which BIST mode is first sampled
until ``bist_done`` is high. It is derived below for the single-port March,
which is the longest.

=============================================== ===========
Step                                            Cycles
=============================================== ===========
BIST mode synchronizer                          2
hold, guard, enable and settle                  6
sequencer start                                 1
two passes of 10 x 1,024 accesses               20,480
two RDBranch cycles, twice in each pass         8
read pipeline drain and status                  7
total, with the decoder already idle            20,504
=============================================== ===========

The unit testbench, which sets BIST mode between two edges, measures 20,505
cycles with the decoder idle at once, and 20,528 when the decoder takes 23
cycles to become idle. The time that the decoder takes to stop adds to the
count, and the limit is 30,000.

Each frame buffer port makes 10,240 accesses, of which 5,120 run at the same
time as the other port's, so the frame buffer needs 15,360 access cycles and
finishes after about 15,900 cycles with ``rx_clk`` at 100 MHz. It stays off
the critical path while ``rx_clk`` is above about 76 MHz, and the whole BIST
stays within 30,000 cycles while ``rx_clk`` is above about 65 MHz.

7. Mode entry and exit
======================

``bist_mode`` comes raw from the TAP's update register. ``mbist_mode_ctrl``
synchronizes it with ``sync_bit`` separately in ``clk`` and in ``rx_clk``,
and drives the holds, the BIST enables and the engines from that copy alone.
The steps in each domain are given below.

========== ===================================================================
Step       Action
========== ===================================================================
hold       ``bist_hold`` (``bist_hold_rx``) is raised. The program is copied,
           and the diagnosis and status are cleared.
idle       wait for ``decoder_idle`` (``rx_idle``)
guard      one cycle with the functional side idle
enable     the macros' BIST enables rise, and the first access follows four
           cycles later
run        the engines run until done. The enables stay high after done.
stop       BIST mode cleared: the engines stop at once, the BIST enables at
           the macros fall five cycles later, and the hold falls three
           cycles after that
========== ===================================================================

The macros switch to their BIST ports when their BIST enable rises, after
functional accesses have stopped. ``decoder_idle`` and ``rx_idle`` must
therefore mean that no functional access is issued from that cycle on while
the hold is up. The kit's datasheet of each macro, section
Operation Tables, forbids an access in the cycle before and after a BIST
enable change, which the guard, settle and stop steps provide on both the
functional and the BIST side.

Clearing BIST mode before done abandons the test. The diagnosis is then
incomplete and ``bist_done`` stays low. ``bist_done``, ``bist_fail`` and the
diagnosis are kept after BIST mode is cleared, until BIST mode is set again,
so they can be read over the ring or the TAP after the chip has returned to
decoding. The status bits are described below.

================= ============================================================
Bit               Meaning
================= ============================================================
``bist_active``   the hold is up and BIST has not finished
``bist_done``     all ten macros finished, the diagnosis is final
``bist_fail``     done, and at least one macro failed
================= ============================================================

8. Diagnosis register
=====================

``diag`` holds one 25-bit field for each macro, in the index order of section
1, then the done and pass bits. Bit 0 is nearest TDO in the TAP's BIST_DIAG
register. The layout is given below.

=========== ==================================
Bits        Content
=========== ==================================
[24:0]      field of macro 0, beam store
[49:25]     field of macro 1, trie bank 0
[74:50]     field of macro 2, trie bank 1
[99:75]     field of macro 3, trie bank 2
[124:100]   field of macro 4, trie bank 3
[149:125]   field of macro 5, bigram way 0
[174:150]   field of macro 6, bigram way 1
[199:175]   field of macro 7, unigram table
[224:200]   field of macro 8, word history
[249:225]   field of macro 9, frame buffer
[250]       done, equal to ``bist_done``
[251]       pass, done with no macro failed
=========== ==================================

Field m occupies bits 25m to 25m+24. Its bits are given below.

======== ================ ========================================================
Bits     Name             Meaning
======== ================ ========================================================
[0]      fail             at least one read failed
[8:1]    count            failing reads, saturating at 255
[18:9]   first address    address of the first failing read
[24:19]  first bit        lowest failing data bit of the first failing read
======== ================ ========================================================

A single stuck cell fails 4, 5 or 6 reads in a single-port macro. For a cell
stuck at 1 it fails the three solid-pass reads that expect 0 and the two or
three checkerboard reads that expect 0, and for a cell stuck at 0 it fails
the reads that expect 1.

In the frame buffer's field, fail is the OR of both ports and count is the
saturated sum of both ports' counts. The first address and bit are port B's
first failure if port B failed. Otherwise they are port A's first failure,
with bit 8 of the address set, so an address of 0x100 or above names a
failure seen on port A only. A stuck cell in the frame buffer is read in four
sweeps, twice from each port, and fails four times as many reads as in a
single-port macro.

The diagnosis changes only while BIST runs and is static once ``bist_done``
is high. The TAP captures it in the ``tck`` domain on Capture-DR, which is a
static crossing that is valid after done. A capture before done may see a
field in the middle of an update.

9. Clock-domain crossings
=========================

The crossings of the BIST are listed below for the constraints and the
crossing check.

=============== ================================= ==================================================
Path            Signals                           Handling
=============== ================================= ==================================================
tck to clk      ``bist_mode``                     ``sync_bit`` in ``u_mode``
tck to rx_clk   ``bist_mode``                     ``sync_bit`` in ``u_mode_rx``
tck to clk      ``program_word``                  copied into ``program_q`` when the hold rises,
                                                  static while BIST mode is set
clk to rx_clk   ``u_fb_b.progress_gray``          Gray count, ``g_progress_sync[*].u_sync_b``
rx_clk to clk   ``u_fb_a.progress_gray``          Gray count, ``g_progress_sync[*].u_sync_a``
clk to rx_clk   ``program_q``                     copied by ``u_fb_a`` once port B's count is seen,
                                                  static from then on
rx_clk to clk   ``u_fb_a.u_port.diag``            read into ``fb_diag`` once port A's final count
                                                  is seen, static from then on
clk to tck      ``diag``                          read after done, static
=============== ================================= ==================================================

Consecutive steps of a Gray count are at least eight cycles apart, because
each step waits for a sweep and its drain, so skew between the bits cannot
cause a misread. Every other path in the table carries data that
is static when it is sampled. None of them needs a timed constraint beyond a
false path. A count returns to 0 when BIST mode is cleared, which
can change two bits at once. That step passes one more synchronizer than
BIST mode itself, so at the nominal clock rates the other engine has already
stopped when it arrives, and the other engine's own exit steps keep the
macro access rules in any case.

10. Verification
================

The unit testbench (``tests/unit/mbist``) runs ``mbist_ctrl`` with the
project's SRAM wrappers and the kit's functional SRAM models, ``clk`` at
104 MHz and ``rx_clk`` at 100 MHz. Protocol monitors check every BIST port
for accesses without the BIST enable, accesses in the cycle before, of or
after an enable change, an enable before the functional side is idle, and a
hold released too early. A further check flags both frame buffer ports on one
row in the same cycle. The runs and their results are listed below.

===================== ====================================================== ==========================
Run                   Check                                                  Result
===================== ====================================================== ==========================
pass                  pass, every field zero, all macros zero afterwards,     20,528 cycles, passes
                      ports active together, diagnosis static after done
trie2                 cell 0x2A5 bit 17 stuck at 1 in macro 3                 fail, 0x2A5, bit 17, 5
beam                  cell 0x1FF bit 63 stuck at 0 in macro 0                 fail, 0x1FF, bit 63, 5
unigram               cell 0x3FF bit 15 stuck at 1 in macro 7                 fail, 0x3FF, bit 15, 5
history               cell 0x000 bit 0 stuck at 0 in macro 8                  fail, 0x000, bit 0, 4
fb_cell               cell 0x05B bit 9 stuck at 1 in the frame buffer          fail, 0x05B, bit 9, 24
fb_port_a             port A read data bit 4 stuck at 1                       fail, 0x180, bit 4, 255
abort, after_abort    BIST mode cleared after 6,000 cycles, then a full run   exit clean, then passes
short_program         program {up(w0); up(r0)} given as ``program_word``     4,136 cycles, passes
===================== ====================================================== ==========================

Each check was also run once on a bad input and failed: a cycle limit of
20,000, one extra cycle of read latency, a wrong expected address, the stuck
cell left out, and RTL copies with the exit steps shortened, the idle wait
removed, the RDBranch inversion removed, both frame buffer ports on the
lower half, and a port register without its reset (four-state run). The full testbench runs on Verilator, which is two-state. The pass run
and the trie2 run also run on Icarus (``make four_state``), where a further
check requires every output of ``mbist_ctrl`` to be known from reset on and
the kit's models start with unknown contents. The BIST has not yet been run
on the synthesized netlist or within the chip.

The word check ``scripts/check_bist_words.sh`` runs
``python3 scripts/bist_asm.py --check``, which assembles every source in
``bist/`` and compares the result with its committed ``.hex`` and ``.lst``
files, and compares ``mbist_pkg::BUILTIN_PROGRAM`` word by word with
``march_c_minus.asm`` and ``frame_buffer.asm``. It also derives the frame
buffer phases from the ``mbist_fb_engine`` parameters in ``mbist_ctrl``. A
sweep waits for the other engine's count, which is that engine's
``START_COUNT`` plus the sweeps that it has finished. The check orders the
sweeps by these waits, numbers each phase by the longest chain of waits before
it, and fails when two sweeps of different ports that are not ordered share a
row, or when the phases differ from ``frame_buffer.asm``. A file that cannot
be read or parsed fails the check. A word finding names the word and both
values, for example::

    bist_asm: BUILTIN_PROGRAM word 5: RTL 0x0F8, assembled 0x0FC from bist/march_c_minus.asm (line 12)

The script then runs the check on the bad cases in ``tests/cases/bist_asm``
and requires each to fail with its own finding. They are listed below, and
each failed as required in a run of about 5 s.

=============================== ==================================================
Bad case                        Finding
=============================== ==================================================
``mbist_pkg_word5.sv``          word 5: RTL 0x0F8, assembled 0x0FC
``march_c_minus_word5.asm``     word 5: RTL 0x0FC, assembled 0x0F8
``mbist_ctrl_require.sv``       port A's lower sweep can run beside port B's
``mbist_ctrl_region.sv``        phase 4: RTL A=upper, source A=full
``stale/short.hex``             line 3 differs from the assembled source
``errors/*.asm``, 12 sources    each source's own line and message
=============================== ==================================================

Synthesis of ``mbist_ctrl`` alone with the slow-corner library gives 4,746
cells, of which 1,178 are flops (288 of them hold the two program copies),
and 93,900 um2 before buffering. Timing of that netlist without wires has at
least 2.4 ns of setup slack in both clocks. Both figures are estimates until
the chip is placed.
