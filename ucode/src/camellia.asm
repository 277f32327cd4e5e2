# Camellia block and key programs
#
# One block body serves both key sizes and both directions, because the
# decryption key programs write the subkeys in the order of decryption.
# Round-key layout of a slot, from the block's base b (0 for Camellia-128,
# 1 for Camellia-256), for loop iteration i of three rounds:
#   b+5i .. b+5i+2   subkeys of rounds 3i+1 .. 3i+3
#   b+5i+3, b+5i+4   FL and FL inverse keys after rounds 6, 12, 18; kw1 and
#                    kw2 in iteration 0; kw3 and kw4 in the last iteration
# The FL words write only in iterations 1, 3 and 5, whose FL pattern has its
# side enable bit set (see ucode/build.py).
#
# D1 lives in f0.0 and f1.0, D2 in f4.0 and f5.0, and the swap bit moves the
# F input between them from round to round.

# Encrypt and decrypt block, Camellia-128 and Camellia-256
.entry block camellia128 encrypt
.entry block camellia128 decrypt
    xor blk.0, rk3.hi -> f0.0 ; count 6 ; jump camellia_block
.entry block camellia256 encrypt
.entry block camellia256 decrypt
    xor blk.0, rk4.hi -> f0.0 ; count 8 ; rk +1 ; jump camellia_block
camellia_block:
    xor blk.1, rk3.lo -> f1.0
    xor blk.2, rk4.hi -> f4.0
    xor blk.3, rk4.lo -> f5.0

# Run three rounds
camellia_round:
    sbox_caml f0.0, rk0.hi / cam_ll ^ f4.0 -> f2.0
    sbox_caml f0.0, rk0.hi / cam_rl ^ f5.0 -> f3.0
    sbox_camr f1.0, rk0.lo / cam_lr ^ f2.0 -> f4.0
    sbox_camr f1.0, rk0.lo / cam_lr ^ f3.0 -> f5.0
    sbox_caml f4.0, rk1.hi / cam_ll ^ f0.0 -> f6.0
    sbox_caml f4.0, rk1.hi / cam_rl ^ f1.0 -> f7.0
    sbox_camr f5.0, rk1.lo / cam_lr ^ f6.0 -> f0.0
    sbox_camr f5.0, rk1.lo / cam_lr ^ f7.0 -> f1.0
    sbox_caml f0.0, rk2.hi / cam_ll ^ f4.0 -> f2.0
    sbox_caml f0.0, rk2.hi / cam_rl ^ f5.0 -> f3.0
    sbox_camr f1.0, rk2.lo / cam_lr ^ f2.0 -> f4.0
    sbox_camr f1.0, rk2.lo / cam_lr ^ f3.0 -> f5.0

# Apply FL to D1 (f4, f5) and FL inverse to D2 (f0, f1)
# The swap bit is set in every iteration that enables these words.
    or f1.0, rk4.lo ^ f0.0 -> f0.0 ; side ; pat CAMELLIA_FL
    and f4.0, rk3.hi / rotl ^ f5.0 -> f5.0 ; side ; rot 1 ; pat CAMELLIA_FL
    and f0.0, rk4.hi / rotl ^ f1.0 -> f1.0 ; side ; rot 1 ; pat CAMELLIA_FL
    or f5.0, rk3.lo ^ f4.0 -> f4.0 ; side ; pat CAMELLIA_FL ; gap 1 ; loop camellia_round ; rk +5 ; swap

# Whiten and swap the halves into the output register
    pass f0.0 ^ rk3.hi -> out0
    pass f1.0 ^ rk3.lo -> out1
    pass f4.0 ^ rk4.hi -> out2
    pass f5.0 ^ rk4.lo -> out3 ; done

# Key expansion
# KL is copied to v1.1 and KR to v1.2 (zero for Camellia-128). KA is formed
# in v0.0 (D1 in f0, f1 and D2 in f2, f3) and KB in v0.1, with f4.0 and
# f5.0 as temporaries. The entry count picks the path after KA: 9 jumps to
# the subkey loop with 8 left, 1 falls through to KB.
# The base selects the pattern set of the program: Camellia-128 encryption
# from CAMELLIA128_ENCRYPT0, decryption 8 later, Camellia-256 16 and 8
# earlier.
.entry key camellia128 encrypt
    perm blk -> v0.0 ; pat IDENTITY ; count 9 ; jump camellia128_key
.entry key camellia128 decrypt
    perm blk -> v0.0 ; pat IDENTITY ; count 9 ; rk +8 ; jump camellia128_key
.entry key camellia256 encrypt
    perm blk -> v1.2 ; pat IDENTITY ; count 1 ; rk -16 ; jump camellia256_key
.entry key camellia256 decrypt
    perm blk -> v1.2 ; pat IDENTITY ; count 1 ; rk -8 ; jump camellia256_key

# Form D = KL xor KR
camellia256_key:
    perm khi -> v1.1 ; pat IDENTITY
    xor khi.0, f4.2 -> f0.0
    xor khi.1, f5.2 -> f1.0
    xor khi.2, f6.2 -> f2.0
    xor khi.3, f7.2 -> f3.0 ; jump camellia_ka
camellia128_key:
    perm blk -> v1.1 ; pat IDENTITY
    perm zero -> v1.2 ; pat IDENTITY

# Run the first two rounds
# The second round takes D1 xor KL = KR as its C, which adds KL to D1.
camellia_ka:
    sbox_caml f0.0, 0xa09e667f / cam_ll ^ f2.0 -> f4.0
    sbox_caml f0.0, 0xa09e667f / cam_rl ^ f3.0 -> f5.0
    sbox_camr f1.0, 0x3bcc908b / cam_lr ^ f4.0 -> f2.0
    sbox_camr f1.0, 0x3bcc908b / cam_lr ^ f5.0 -> f3.0
    sbox_caml f2.0, 0xb67ae858 / cam_ll ^ f4.2 -> f4.0
    sbox_caml f2.0, 0xb67ae858 / cam_rl ^ f5.2 -> f5.0
    sbox_camr f3.0, 0x4caa73b2 / cam_lr ^ f4.0 -> f0.0
    sbox_camr f3.0, 0x4caa73b2 / cam_lr ^ f5.0 -> f1.0

# Add KL to D2
    xor f2.0, f6.1 -> f2.0
    xor f3.0, f7.1 -> f3.0

# Run the last two rounds into KA
    sbox_caml f0.0, 0xc6ef372f / cam_ll ^ f2.0 -> f4.0
    sbox_caml f0.0, 0xc6ef372f / cam_rl ^ f3.0 -> f5.0
    sbox_camr f1.0, 0xe94f82be / cam_lr ^ f4.0 -> f2.0
    sbox_camr f1.0, 0xe94f82be / cam_lr ^ f5.0 -> f3.0
    sbox_caml f2.0, 0x54ff53a5 / cam_ll ^ f0.0 -> f4.0
    sbox_caml f2.0, 0x54ff53a5 / cam_rl ^ f1.0 -> f5.0
    sbox_camr f3.0, 0xf1d36f1c / cam_lr ^ f4.0 -> f0.0
    sbox_camr f3.0, 0xf1d36f1c / cam_lr ^ f5.0 -> f1.0 ; loop camellia_subkeys

# Form KA xor KR and run two rounds into KB
    xor f0.0, f4.2 -> f0.1 ; count 8
    xor f1.0, f5.2 -> f1.1
    xor f2.0, f6.2 -> f2.1
    xor f3.0, f7.2 -> f3.1
    sbox_caml f0.1, 0x10e527fa / cam_ll ^ f2.1 -> f4.0
    sbox_caml f0.1, 0x10e527fa / cam_rl ^ f3.1 -> f5.0
    sbox_camr f1.1, 0xde682d1d / cam_lr ^ f4.0 -> f2.1
    sbox_camr f1.1, 0xde682d1d / cam_lr ^ f5.0 -> f3.1
    sbox_caml f2.1, 0xb05688c2 / cam_ll ^ f0.1 -> f4.0
    sbox_caml f2.1, 0xb05688c2 / cam_rl ^ f1.1 -> f5.0
    sbox_camr f3.1, 0xb3e6c1fd / cam_lr ^ f4.0 -> f0.1
    sbox_camr f3.1, 0xb3e6c1fd / cam_lr ^ f5.0 -> f1.1

# Write the halves of KL, KR, KA and KB rotated by 0, 15, 30, 45, 60, 77, 94
# and 111 bits to the subkey words that the side entries name
camellia_subkeys:
    permi v1.1 -> rk0.hi ; side ; pat CAMELLIA128_ENCRYPT0
    permi v1.1 -> rk1.lo ; side ; pat CAMELLIA128_ENCRYPT0
    permi v1.2 -> rk2.hi ; side ; pat CAMELLIA128_ENCRYPT0
    permi v1.2 -> rk3.lo ; side ; pat CAMELLIA128_ENCRYPT0
    permi v0.0 -> rk4.hi ; side ; pat CAMELLIA128_ENCRYPT0
    permi v0.0 -> rk5.lo ; side ; pat CAMELLIA128_ENCRYPT0
    permi v0.1 -> rk6.hi ; side ; pat CAMELLIA128_ENCRYPT0
    permi v0.1 -> rk7.lo ; side ; pat CAMELLIA128_ENCRYPT0 ; loop camellia_subkeys ; rk +1
    nop ; done
