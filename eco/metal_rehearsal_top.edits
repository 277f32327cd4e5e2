# Metal-only rehearsal on the release 1.4 top: spare buffer spare_005_02_buffer ahead of _11195_/A2 on _00708_
net eco_metal_rehearsal_top
disconnect spare_005_02_buffer A
connect spare_005_02_buffer A _00708_
disconnect _11195_ A2
connect _11195_ A2 eco_metal_rehearsal_top
connect spare_005_02_buffer Y eco_metal_rehearsal_top
