Memory of make signoff without swap (run 43)
============================================

``make signoff`` at commit 1fad3e6, in a clean clone whose build folder already held the four releases' databases
from the same scripts (so its layout steps found nothing to do), was started at 04:40 UTC with the machine's swap
turned off (47 GB of memory). It passed its memory check (47 GB against the bound of 44 GB), built the hand-off views
of releases 1.3 and 2.0, and ran their two sign-off runs side by side with two jobs each. Memory in use was sampled
every 15 s with ``free`` and as the resident size of the target's whole process tree.

===================== ================= ===================== ============
Time (UTC)            Memory in use     Target's processes    Swap in use
===================== ================= ===================== ============
04:45                 14.6 GB           13.8 GB               none
05:00                 29.0 GB           28.4 GB               none
05:03 (peak)          34.8 GB           34.2 GB               none
05:15                 30.7 GB           30.0 GB               none
05:30                 26.4 GB           25.8 GB               none
05:45                 25.0 GB           24.4 GB               none
===================== ================= ===================== ============

The peak came 23 minutes into the sign-off runs, the phase in which run 37's three runs had been stopped by the
out-of-memory killer, and stood 12 GB below the machine's memory. The run was stopped at 05:45, after 65 minutes of
its sign-off runs and before any of them ended, so that the work could land; its sign-off verdicts, own checks and
total time were not reached. The whole target's time (about 4 h) and its peak over the later checks remain estimates.
