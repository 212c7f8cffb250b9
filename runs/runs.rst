Runs
====

Every run that decided something, newest last. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and the setup uncertainty, from the flow's own
report after placement with ideal clocks. Hold, overflow and DRC are blank
until a run reaches the clock tree, global route and detailed route.

===  =======  ==========  =====  ========  =========  ====  ========  ===  =========  =======
Run  Commit   Stage       Cells  WNS (ps)  TNS (ps)   Hold  Overflow  DRC  Area um2   Record
===  =======  ==========  =====  ========  =========  ====  ========  ===  =========  =======
P1   72e1f5f  placement   68007  n/a       n/a        --    --        --   14252      p1-p4
P3   5afc346  placement   54487  -39.7     -1063.7    --    --        --   12356      p1-p4
P4   9d0e862  placement   51755  -17.6     -97.2      --    --        --   12746      p1-p4
===  =======  ==========  =====  ========  =========  ====  ========  ===  =========  =======

Area counts cells and macros after synthesis (P4: 7,502 um2 of cells and
5,244 um2 of macros). P1's report was overwritten before its totals were kept.
Its worst lines (-40.3 and -20.5 ps) were ``scan_en`` paths of an earlier flow
setting that no longer exists, so it gives no register-to-register figure.
