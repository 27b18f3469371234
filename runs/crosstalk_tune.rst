The crosstalk bound and the top's Liberty view, release 1.5
==========================================================

The top laid out for the RTL of commit 39e359d passed sign-off at both
levels but missed two own checks that release 1.4's layout had met: the
crosstalk bound (``make crosstalk``) on two port paths, and the top's
Liberty view (``make view-liberty``) on one port group. This record traces
both, says what changed in the flow, and gives the release run that judged
the result. The RTL, the constraints and the tile are unchanged.

Starting point
--------------

The bound's check on the layout of commit 39e359d
(``build/checks/crosstalk/crosstalk.txt`` of that build):

======  ======  ======  ======  =======  =======  =======
Level   Mode    Corner  Check   Nominal  Bound    Failing
======  ======  ======  ======  =======  =======  =======
top     func    SS      setup   62.5     -3.5     1
top     func    FF      hold    13.4     5.6      0
flat    func    SS      setup   53.0     8.3      0
flat    func    FF      hold    10.4     -0.9     1
======  ======  ======  ======  =======  =======  =======

The failing ends were ``part_data[28]`` into
``u_part_ingest.write_data[28]`` (setup at SS, top) and ``cand_data[2]``
into ``u_cand_buffer.held_data[2]`` (hold at FF, flat).

Cause 1: padding judged before routing
--------------------------------------

Each of the three rounds of the top's repair under the bound
(``flow/top/crosstalk_repair.tcl``) pads and sizes on the extracted wires of
the round before and then routes its own changes, so it judges its changes
on wires it has only estimated. Round 3 closed with setup at SS +5.2 ps and
hold at FF +7.0 ps in its own reading; the check read -3.5 ps and +5.6 ps on
the routed result. On ``part_data[28]`` routing took 8.7 ps of setup. The
path is the input buffer and three delay cells, 348 ps at SS under the bound
(excerpt of the check's report)::

    797.098  797.098 ^ input external delay
     84.944  895.316 ^ input29281/Y (HB1xp67_ASAP7_75t_R)
    108.808 1007.545 ^ hold39374/Y (HB3xp67_ASAP7_75t_R)
     89.668 1097.341 ^ hold39375/Y (HB3xp67_ASAP7_75t_R)
     59.839 1157.531 ^ hold43609/Y (HB1xp67_ASAP7_75t_R)
             1158.004   data arrival time
             1154.529   data required time
               -3.475   slack (VIOLATED)

The same path had about 26 ps of hold at FF under the bound, so the window
was there; the repair's coarse steps (a delay cell is 60 to 110 ps at SS)
and its estimate put the path just outside it.

The flat check counts its port budgets from another register than the top.
Both take the register nearest the mean clock arrival, but flat timing sees
every register of the tiles, and the top sees only its own. The budgets that
the check settled (``budget`` lines of its session summaries):

======  ==============  ==================================================  ===========
Corner  Side            Reference, top / flat                               Arrival ps
======  ==============  ==================================================  ===========
SS      late (setup)    ``u_regs.threshold_registers[1][7]`` /              437.1 / 425.4
                        ``u_tile_0_3/...u_pair.delta_eta[2]``
SS      early (hold)    the same two                                        383.0 / 372.4
FF      early (hold)    ``u_cand_buffer...stored_coords[16]`` /             229.4 / 222.9
                        ``u_tile_0_0/active_phi[6][7]``
======  ==============  ==================================================  ===========

So every port input path reads 6.5 ps less hold at FF and 10.5 ps less at
SS flat than at the top, and 11.7 ps more setup at SS. All 56 port paths in
both hold reports at FF differ by exactly 6.5 ps. The repair's hold margin
of 8 ps covered that offset only where it was reached: ``cand_data[2]``
ended at +5.6 ps at the top, so -0.9 ps flat.

Cause 2: inputs that switch together in the view
-------------------------------------------------

The view's setup arc of ``part_valid`` at SS, at zero slew, was -1.35 ps,
where flat timing of the same path gives -6.29 ps (data 342.77 ps, setup
24.35 ps, clock 373.41 ps), so the view read 505.3 ps of slack and flat
510.3 ps. Timing the path in the layout tool and in OpenSTA on the same
netlist, extraction and constraints, every stage agreed but ``_57644_``
(OA331x2), which takes ``part_valid`` through two branches: 44.3 ps in the
layout tool and 39.8 ps in OpenSTA. The layout tool times inputs of a gate
that carry one signal as switching together and adds a delay for it (4.3 ps
before derates, ``tools/README.rst``); sign-off's timer and OpenSTA do not.
The path runs through the delay cells that the repair added, which is why
it changed with this layout.

Changes
-------

Commits c82e391 and ef9035e:

- A tune stage after the last repair round (``flow/top/crosstalk_tune.tcl``,
  ``make iso_top-tune``) extracts the routed top as the bound's check does,
  with the model chip wires, times both modes at both corners under the
  bound, and swaps cells between threshold flavours. The flavours of a cell
  have the same outline and pins and differ in implant layers only, so no
  wire is routed again and every swap is judged on the wires it will have.
  A short end's worst path is swapped one cell and one flavour at a time,
  the longest arc first: faster where setup is short, slower where hold is
  short. A swap stays only if the end gains and no path through the cell
  drops below the other check's target or below where it stood.
- Its targets at the top cover the reference offsets above: hold 8 ps at FF
  and 12 ps at SS (1.5 ps over the offsets), setup 3 ps.
- The top's timing views and the tune session time inputs one at a time,
  as sign-off does (``time_inputs_one_by_one`` in ``tools/timer_hooks.tcl``).
- ``flow/top/liberty.tcl`` left the floorplan's stamp, so the top was laid
  out again from the floorplan. The netlists after placement, after the
  tree and after the last repair round came out byte for byte as on the
  build of commit 39e359d, as did the repair rounds' figures.

Trial on the routed database of commit 39e359d, before the flow change (the
tune stage's script run by hand on a copy, with a hold target of 14 ps at
SS where the flow has 12), and the release run's own stage, which gave the
same lines::

    crosstalk tune: before, setup/hold in ps: func_ss -3.7/18.2, func_ff 155.3/5.6, shift_ss 437.2/18.6, shift_ff 597.4/6.2
    crosstalk tune: u_part_ingest.write_data[28]$_DFF_P_/D setup hold39374 to HB3xp67_ASAP7_75t_L, func_ss short by 6.7 ps, then -24.8 ps
    crosstalk tune: u_cand_buffer.held_data[2]$_DFF_P_/D hold rebuffer43555 to INVx8_ASAP7_75t_L, func_ff short by 2.4 ps, then 2.0 ps
    crosstalk tune: u_cand_buffer.held_data[2]$_DFF_P_/D hold rebuffer43555 to INVx8_ASAP7_75t_R, func_ff short by 2.0 ps, then 0.9 ps
    crosstalk tune: u_cand_buffer.held_data[2]$_DFF_P_/D hold rebuffer43556 to INVx8_ASAP7_75t_L, func_ff short by 0.9 ps, then 0.4 ps
    crosstalk tune: u_cand_buffer.held_data[2]$_DFF_P_/D hold rebuffer43556 to INVx8_ASAP7_75t_R, func_ff short by 0.4 ps, then -0.8 ps
    crosstalk tune: after, setup/hold in ps: func_ss 5.5/18.2, func_ff 155.3/7.6, shift_ss 437.2/18.6, shift_ff 597.4/8.1
    crosstalk tune: left u_cand_buffer.held_data[48]$_DFF_P_/D hold, 0.4 ps under its target at func_ff
    crosstalk tune: 5 swaps, 1 ends left under their targets

The session's "before" figures are within 0.2 ps of the check's on the same
layout. ``u_cand_buffer.held_data[48]`` stays 0.4 ps under its hold target:
every cell of its path that the stage may slow is at RVT already. Its flat
hold is then 1.1 ps.

The picture of the routed top is that of commit 39e359d
(``runs/iso_top_reset15.png``): a picture written from this layout's final
DEF by the same script is byte for byte the same file, since the swaps
change only cell masters, whose implant layers the picture does not show.

Result
------

In the release run of commit ef9035e (``runs/release.rst``) the bound's
check passed in all 12 sessions::

    CROSSTALK PASS: no failing endpoint under the bound in 12 sessions of iso_tile, iso_top, flat

======  ======  ======  ======  ============  ============
Level   Mode    Corner  Check   39e359d       ef9035e
======  ======  ======  ======  ============  ============
top     func    SS      setup   -3.5          \+5.7
top     func    FF      hold    \+5.6         \+7.5
flat    func    SS      setup   \+8.3         \+17.4
flat    func    FF      hold    -0.9          \+1.1
flat    shift   FF      hold    \+0.3         \+2.3
======  ======  ======  ======  ============  ============

The thinnest end is flat hold at FF, +1.1 ps on ``cand_data[78]`` into
``u_cand_buffer.held_data[48]``, the end that the stage left 0.4 ps under
its target. The top's reg-to-reg hold at FF, +7.5 ps, is now the top's
worst hold under the bound.

The top's Liberty view check passed with the particle port group within
0.1 ps of flat timing at every corner (excerpt, slack in ps)::

    Corner  Mode   Group        Side  Check     Liberty      Flat  Difference
    ss      func   part         in    setup       510.3     510.3        +0.1
    tt      func   part         in    setup       530.1     530.1        +0.1
    ff      func   part         in    setup       535.3     535.3        +0.0
    VIEW LIBERTY PASS: ss, tt, ff, every port group, scan chain, reset and clock insertion within 3 ps of flat timing (largest 2.4 ps)

The view's setup arc of ``part_valid`` at SS and zero slew is now -6.35 ps,
against -6.29 ps from flat timing. The largest difference, 2.4 ps, is the
output setup of scan chain 2 at TT; release 1.4's largest was also 2.4 ps.

Sign-off at the top passed with the same figures as on the layout of
39e359d (setup +61.7 ps at SS, hold +13.4 ps at FF, 46,767 cells, 10.5%
SLVT, 115.4 mW).
