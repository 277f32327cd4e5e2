# Spare cells taken into use by the metal-only rehearsal (eco/metal_rehearsal.edits and
# eco/metal_rehearsal_top.edits): LEVEL INSTANCE
session_dispatch spare_022_02_buffer
crypto_tile spare_005_02_buffer
