run,date,level,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2)
r1,2026-12-25,eqc_aperture,global placement,28.1,0,-1.8,,,5470
r1,2026-12-25,eqc_aperture,detailed placement,28.3,0,-1.8,,,5470
r2,2026-12-25,eqc_aperture,global placement,13.2,0,0.9,,,5471
r2,2026-12-25,eqc_aperture,detailed placement,26.0,0,0.9,,,5471
r3,2026-12-25,eqc_aperture,global placement,17.2,0,1.2,,,5470
r3,2026-12-25,eqc_aperture,detailed placement,27.3,0,1.0,,,5470
r4,2026-12-25,eqc_aperture,global placement,44.1,0,1.2,,,5482
r4,2026-12-25,eqc_aperture,detailed placement,40.9,0,0.5,,,5482
r4,2026-12-25,eqc_top,synthesis,,,,,,6590
r5,2026-12-25,eqc_aperture,global placement (checks only),,,,,,
