# Block program whose DONE issues three cycles after its first word
.entry block sm4 encrypt
    pass blk.0 -> f0.0 ; gap 1 ; jump round
round:
    xor f0.0, rk0.lo -> f1.0 ; count 2 ; jump finish
finish:
    pass f0.0 -> out0 ; done
