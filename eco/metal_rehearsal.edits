# Metal-only rehearsal on the release 1.4 dispatch: spare buffer spare_022_02_buffer ahead of _27056_/B2 on _15228_
net eco_metal_rehearsal
disconnect spare_022_02_buffer A
connect spare_022_02_buffer A _15228_
disconnect _27056_ B2
connect _27056_ B2 eco_metal_rehearsal
connect spare_022_02_buffer Y eco_metal_rehearsal
