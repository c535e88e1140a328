=====================================
Holyoke-IBFB runs
=====================================

1 Runs
======

Each run that decided something has a record beside this file. The runs are
given in the following table. Timing is at the slow corner in ``func`` with
scan flops, 5% derates and uncertainty, on ideal clocks up to placement and
on the built tree after it. Hold is the worst hold slack over the three
corners and both modes, before any hold repair up to placement and after it
once the tree is built. Area is the standard cell area at the stage reached,
fill cells aside. Overflow is that of global routing, and DRC count the
detailed router's markers.

===================== ======= ==================== ========= ========= ========= ======== ===== ===========
Run                   Level   Stage reached        WNS (ns)  TNS (ns)  Hold (ns) Overflow DRC   Area (um2)
===================== ======= ==================== ========= ========= ========= ======== ===== ===========
001_channel_grid      channel power grid, failed
002_scan_inputs       channel placement, stopped
003_channel_multiply  channel placement            -0.928    -17.836   -0.579                   622,252
004_top_grid          top     power grid, failed
005_top_crossings     top     placement            -2.482    -110.903  -0.624                   103,423
006_taps4             channel placement            +0.572    0         -0.560                   591,872
006_taps4             top     placement            +1.698    0         -0.624                   104,680
007_channel_place     channel placement            +0.877    0         -0.564                   546,131
008_top_place         top     placement            +1.654    0         -0.624                   104,918
009_channel_tree      channel clock tree           +0.650    0         +0.046                   606,285
010_channel_route     channel GDS, sign-off        +0.203    0         +0.009    0        0     606,628
011_top_tree          top     global route                                     0
012_top_route         channel GDS, sign-off        +0.367    0         +0.010    0        0     606,998
012_top_route         top     sign-off, failed                                 0        0
013_top_signoff       top     GDS, sign-off        +0.203    0         +0.012    0        0     134,552
014_clock_closure     channel GDS, sign-off        +0.220    0         +0.060    0        0     607,788
014_clock_closure     top     GDS, sign-off        +0.140    0         +0.020    0        0     136,247
015_clean_build       channel GDS, sign-off        +0.678    0         +0.056    0        0     607,748
015_clean_build       channel clean, sign-off      +0.540    0         +0.054    0        0     607,688
015_clean_build       top     clean, sign-off      -0.029    -0.029    +0.030    0        0     142,296
016_top_fixes         top     GDS, sign-off        +0.244    0         +0.032    0        0     137,871
017_release           top     GDS, sign-off, fail  +0.440    0         +0.103    0        0     138,355
017_release           channel clean, sign-off      +0.678    0         +0.056    0        0     607,748
017_release           top     clean, failed        +0.492    0         +0.105    0        0     138,232
017_release           top     final, sign-off      +0.491    0         +0.105    0        0     138,261
018_release           channel clean, sign-off      +0.678    0         +0.056    0        0     607,748
018_release           top     clean, sign-off      +0.491    0         +0.105    0        0     138,261
019_rebuild           channel clean, sign-off      +0.726    0         +0.061    0        0     607,770
019_rebuild           top     clean, sign-off fail +0.193    0         +0.061    0        0
020_clock_plan        top     clock tree, failed
021_clock_plan        channel clean, sign-off      +0.707    0         +0.062    0        0     607,704
021_clock_plan        top     clean, sign-off fail +0.183    0         +0.038    0        2,120 137,013
022_release           channel clean a, sign-off    +0.707    0         +0.062    0        0     607,704
022_release           top     clean a, sign-off    +0.461    0         +0.040    0        0     137,825
022_release           channel clean b, sign-off    +0.726    0         +0.061    0        0     607,770
022_release           top     clean b, sign-off    +0.425    0         +0.039    0        0     138,649
023_repeat            channel clean a, sign-off    +0.707    0         +0.062    0        0     607,704
023_repeat            top     clean a, sign-off    +0.459    0         +0.092    0        0     137,804
024_release           channel clean a, sign-off    +0.736    0         +0.061    0        0     607,742
024_release           top     clean a, sign-off    +0.312    0         +0.081    0        0     137,053
024_release           channel clean b, sign-off    +0.736    0         +0.061    0        0     607,742
024_release           top     clean b, sign-off    +0.312    0         +0.081    0        0     137,053
025_rebuild           top     rebuild, sign-off    +0.312    0         +0.081    0        0     137,053
028_eco_setup         ECO     dev A, sign-off fail -0.118    -0.210    +0.073    -        0     140,330
028_eco_setup         ECO     dev B, sign-off fail +0.338    0         +0.075    -        0     140,251
029_eco_kept_wires    channel clean, sign-off      +0.736    0         +0.061    0        0     607,742
029_eco_kept_wires    top     clean, sign-off      +0.312    0         +0.081    0        0     137,053
030_release           channel clean, sign-off      +0.736    0         +0.061    0        0     607,742
030_release           top     clean, sign-off      +0.312    0         +0.081    0        0     137,053
030_release           ECO     clean, pending row   +0.211    0         +0.078    -        0     140,157
030_release           ECO     release, sign-off    +0.211    0         +0.078    -        0     140,157
031_release           channel clean, sign-off      +0.736    0         +0.061    0        0     607,742
031_release           top     clean, sign-off      +0.312    0         +0.081    0        0     137,053
031_release           ECO     clean, sign-off      +0.211    0         +0.078    -        0     140,157
039_release           channel 039, sign-off        +0.623    0         +0.037    0        0     607,742
039_release           top     039, stopped                                     0        0
039_release           top     040, sign-off        +0.122    0         +0.021    0        0     141,619
041_release           channel 041, sign-off        +0.623    0         +0.037    0        0     607,742
041_release           top     041, sign-off        +0.101    0         +0.061    0        0     141,389
041_release           channel 042 clean, sign-off  +0.623    0         +0.037    0        0     607,742
041_release           top     042 clean, sign-off  +0.101    0         +0.061    0        0     141,389
043_joined_parasitics channel 043, sign-off        +0.623    0         +0.037    0        0     607,742
043_joined_parasitics top     043, sign-off        +0.101    0         +0.061    0        0     141,389
043_joined_parasitics channel 044 clean, sign-off  +0.623    0         +0.037    0        0     607,742
043_joined_parasitics top     044 clean, sign-off  +0.101    0         +0.061    0        0     141,389
045_antenna           channel 047 clean, sign-off  +0.623    0         +0.037    0        0     607,742
045_antenna           top     047 clean, sign-off  +0.197    0         +0.070    0        0     142,282
===================== ======= ==================== ========= ========= ========= ======== ===== ===========

The rows of record 039 give runs 039 and 040 of release 1.6, whose sign-off
names the kit's cell library at each corner; the channel is the same
database as in runs 024 to 031. The rows of record 041 give runs 041 and
042 of release 1.7, which gave the same databases; run 042 started from an
empty build folder. The rows of record 043 give the sign-off of run 041's
databases again, at the commit that reads each boundary net whole in flat
timing (run 043), and run 044, a build of e88a2b8 from an empty build
folder, which gave the same databases. The rows of record 045 give release 1.8:
run 047, a build of 7b1be07 from an empty build folder. Run 046, the
development builds of the top, gave run 047's databases with the flow of
7b1be07; its sign-off was stopped before its verdict. Run 045 is a rebuild of
release 1.7 at 1fef718, whose GDS the antenna check on GDS read; it ran no
sign-off.

Runs 012 and 013 give sign-off's figures in the same way; the top's are
timed with the channel by its timing views, and its flat figures are in the
record of run 013. Run 014 gives the same for both levels after the hold ECO
stages, and its flat figures are in its record. Run 015 gives the channel
built in place and the clean ``make signoff`` of commit 4a74dd5 (channel and
top), and run 016 the top of commit 369e30a built in place on run 015's
in-place channel; both are recorded in ``015_clean_build.rst``. Run 017
gives the top of commit 2e28fe3 built in place on that channel, the clean
``make signoff`` of 2e28fe3 (channel and top), and the final build, in which
``make signoff`` at 91fd8c5 reran the top of that clean build from its hold
ECO stage; all are recorded in ``017_release.rst``. Run 018 is the clean
``make signoff`` of commit 4abd95b (release 1.1), whose databases equal
those of run 017's final build; it is recorded in ``018_release.rst``. Run
019 is the rebuild of release 1.1 on another machine, from the figures and
checksums filed with it (``019_rebuild.rst``). Runs 020 and 021 are two
clean builds each of commits 1a8bc23 and c0f52c5, and run 022 two clean
builds of 5de33f5 (release 1.2); runs 020 and 021 are recorded in
``020_clock_plan.rst`` and run 022 in ``022_release.rst``. Run 021's
channel figures equal run 022's build a, whose channel is the same. Run
023 is one clean build of caecbae and the tests that found why the
channel's tree step gave two trees (``023_repeat.rst``); its channel
equals run 022's build a. Run 024 is two clean builds of 5c0104a (release
1.3), which gave the same databases (``024_release.rst``). Run 025 is the
rebuild of 25bec73 on another machine, from the figures and checksums filed
with it, which equal run 024's (``025_rebuild.rst``). Run 026 is the
kick enable ECO on a copy of run 024's build a, not yet signed off
(``026_eco.rst``). Run 027 is a clean rebuild of release 1.3, which
passed, and the ECO's new routing steps with their sign-off run
(``027_eco_route.rst``). Run 028 is two dev builds of the ECO on copies of
run 024's build a, the second of which passed every sign-off check but the
reroute goal and repeated to the same databases (``028_eco_setup.rst``). Run
029 is a clean rebuild of release 1.3 at aec536b, which passed at both
levels with run 024's databases, and a dev build of the ECO with the kept
wires frozen through detailed routing (``029_eco_kept_wires.rst``). Run
030 is a clean ``make signoff`` of 5962898, which rebuilt release 1.3 and
built the ECO, a second build of the ECO's stages with the same databases,
and the release run of the ECO at 7126e99 (release 1.4). Its ECO sign-off
failed only on the reroute goal's pending row, which the goal no longer
needed. Run 031 is a clean ``make signoff`` of 64e4ffd, which gave run 030's
databases and SIGNOFF PASS for the channel, the top and, in a sign-off run
on its build, the ECO; the run itself had not ended at landing. The record is ``030_release.rst``.
Runs 001 and 002 used a trial netlist with the channel's final ports and SRAM
macros, written before the RTL was complete. Runs 003 to 005 used earlier
states of the RTL. Run 006 used RTL 81c5d7d3 (``TAPS`` = 4), and runs 007 to
013 RTL 9dd82190 (``TAPS`` = 3), and run 014 the same RTL with the bridge
fixes of commit 1d344c6. Run 010 gives sign-off's figures, the worst
over both modes, on extracted parasitics at its slow (maximum RC) and fast
(minimum RC) corners. The RTL state is the start of
``sha256sum *.sv | sha256sum`` run in rtl/.
