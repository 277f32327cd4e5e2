# AES block and key programs
#
# Round-key layout of one slot, shared by encryption and decryption. Column
# words are written {column 0, column 1} and {column 2, column 3}.
#   0..3    encrypt: {K0 diagonal c, K1 column c}; decrypt: K0 and K1 columns
#   2j, 2j+1  Kj columns (j = 2 .. N-2, and N)
#   2N-2, 2N-1, 2N+2, 2N+3  {KN inverse diagonal c, KN-1 column c}
# A round reads its key through C, so the state that a round leaves in the
# files is the MixColumns output before its round key.

.equ AES128_MIDDLE 7
.equ AES256_MIDDLE 11

# Encrypt block, AES-128 and AES-256
.entry block aes128 encrypt
    sbox_aes blk(0,1,2,3), rk0.hi / mixcol ^ rk0.lo -> f0.0 ; count AES128_MIDDLE ; jump aes_encrypt_first
.entry block aes256 encrypt
    sbox_aes blk(0,1,2,3), rk0.hi / mixcol ^ rk0.lo -> f0.0 ; count AES256_MIDDLE ; jump aes_encrypt_first
aes_encrypt_first:
    sbox_aes blk(1,2,3,0), rk1.hi / mixcol ^ rk1.lo -> f1.0
    sbox_aes blk(2,3,0,1), rk2.hi / mixcol ^ rk2.lo -> f2.0
    sbox_aes blk(3,0,1,2), rk3.hi / mixcol ^ rk3.lo -> f3.0 ; gap 1

# Run rounds 2 to N-2, alternating the vector sets
aes_encrypt_round:
    sbox_aes f(0,1,2,3).0, 0 / mixcol ^ rk4.hi -> f4.0
    sbox_aes f(1,2,3,0).0, 0 / mixcol ^ rk4.lo -> f5.0
    sbox_aes f(2,3,0,1).0, 0 / mixcol ^ rk5.hi -> f6.0
    sbox_aes f(3,0,1,2).0, 0 / mixcol ^ rk5.lo -> f7.0 ; gap 1 ; loop aes_encrypt_round ; rk +2 ; swap

# Take round N-1 keys from the decryption words
    sbox_aes f(4,5,6,7).0, 0 / mixcol ^ rk6.lo -> f0.0
    sbox_aes f(5,6,7,4).0, 0 / mixcol ^ rk7.lo -> f1.0
    sbox_aes f(6,7,4,5).0, 0 / mixcol ^ rk10.lo -> f2.0
    sbox_aes f(7,4,5,6).0, 0 / mixcol ^ rk11.lo -> f3.0 ; gap 1

# Write the last round into the output register
    sbox_aes f(0,1,2,3).0, 0 ^ rk8.hi -> out0
    sbox_aes f(1,2,3,0).0, 0 ^ rk8.lo -> out1
    sbox_aes f(2,3,0,1).0, 0 ^ rk9.hi -> out2
    sbox_aes f(3,0,1,2).0, 0 ^ rk9.lo -> out3 ; done

# Decrypt block, AES-128 and AES-256
# The AES-128 entry moves the base by -8, so both key sizes share the
# offsets below (the AES-256 layout is the AES-128 one with 8 more words).
.entry block aes128 decrypt
    sbox_aesinv blk(0,3,2,1), rk18.hi / xinvmixcol ^ rk18.lo -> f0.0 ; count 8 ; rk -8 ; jump aes_decrypt_first
.entry block aes256 decrypt
    sbox_aesinv blk(0,3,2,1), rk26.hi / xinvmixcol ^ rk26.lo -> f0.0 ; count 12 ; jump aes_decrypt_first
aes_decrypt_first:
    sbox_aesinv blk(1,0,3,2), rk27.hi / xinvmixcol ^ rk27.lo -> f1.0
    sbox_aesinv blk(2,1,0,3), rk30.hi / xinvmixcol ^ rk30.lo -> f2.0
    sbox_aesinv blk(3,2,1,0), rk31.hi / xinvmixcol ^ rk31.lo -> f3.0 ; gap 1

# Run rounds 2 to N-1 with falling round keys
aes_decrypt_round:
    sbox_aesinv f(0,3,2,1).0, 0 / xinvmixcol ^ rk24.hi -> f4.0
    sbox_aesinv f(1,0,3,2).0, 0 / xinvmixcol ^ rk24.lo -> f5.0
    sbox_aesinv f(2,1,0,3).0, 0 / xinvmixcol ^ rk25.hi -> f6.0
    sbox_aesinv f(3,2,1,0).0, 0 / xinvmixcol ^ rk25.lo -> f7.0 ; gap 1 ; loop aes_decrypt_round ; rk -2 ; swap

# Write the last round with K0
    sbox_aesinv f(4,7,6,5).0, 0 ^ rk22.hi -> out0
    sbox_aesinv f(5,4,7,6).0, 0 ^ rk22.lo -> out1
    sbox_aesinv f(6,5,4,7).0, 0 ^ rk23.hi -> out2
    sbox_aesinv f(7,6,5,4).0, 0 ^ rk23.lo -> out3 ; done

# AES-128 key expansion
# The loop holds Km in f0-f3 entry 0 and forms Km+1 in f4-f7 entry 0. It
# carries u = w0 xor Rcon in entry 1 and Rcon in entry 2 of the other set.
.entry key aes128 encrypt
    perm blk -> v1.0 ; pat IDENTITY ; jump aes128_key_encrypt
aes128_key_encrypt:
    xor blk.0, 0x01000000 -> f5.1
    pass zero ^ 0x02000000 -> f4.2
    sbox_aes f7.0, 0 / rotl ^ f5.1 -> f0.0 ; rot 8 ; gap 1
    xor f0.0, f5.0 -> f1.0
    pass f(4,5,6,7).0 ^ f0.0 -> rk0.yc
    xor f1.0, f6.0 -> f2.0
    pass f(5,6,7,4).0 ^ f1.0 -> rk1.yc
    xor f2.0, f7.0 -> f3.0
    xor f0.0, f4.2 -> f4.1
    pass f(6,7,4,5).0 ^ f2.0 -> rk2.yc
    pass f(7,4,5,6).0 ^ f3.0 -> rk3.yc ; count 9 ; jump aes128_key_round

# Decryption starts the loop at K0 and writes K0 and K1 by column
.entry key aes128 decrypt
    perm blk -> v0.0 ; pat IDENTITY ; rk -2 ; jump aes128_key_decrypt
aes128_key_decrypt:
    pass zero ^ 0x01000000 -> f4.2
    xor blk.0, 0x01000000 -> f4.1
    pass blk.0 ^ f1.0 -> rk2.yc
    pass blk.2 ^ f3.0 -> rk3.yc ; count 10 ; jump aes128_key_round

# Form Km+1 and write it by column
aes128_key_round:
    sbox_aes f3.0, 0 / rotl ^ f4.1 -> f4.0 ; rot 8
    pass f4.2 / gfmul -> f0.2 ; imm 0x02000000
    xor f4.0, f1.0 -> f5.0
    xor f4.0, f0.2 -> f0.1
    xor f5.0, f2.0 -> f6.0
    pass f4.0 ^ f5.0 -> rk4.yc
    xor f6.0, f3.0 -> f7.0 ; gap 1
    pass f6.0 ^ f7.0 -> rk5.yc ; loop aes128_key_round ; rk +2 ; swap

# Pair the K10 inverse diagonals with the K9 columns
    pass f(4,7,6,5).0 ^ f0.0 -> rk2.yc
    pass f(5,4,7,6).0 ^ f1.0 -> rk3.yc
    pass f(6,5,4,7).0 ^ f2.0 -> rk6.yc
    pass f(7,6,5,4).0 ^ f3.0 -> rk7.yc ; done

# AES-256 key expansion
# The loop holds K2i and K2i+1 in f0-f3 entries 0 and 1 and forms K2i+2 and
# K2i+3 in f4-f7, with u in entry 2 and Rcon in entry 3 of the other set.
.entry key aes256 encrypt
    perm khi -> v0.0 ; pat IDENTITY ; jump aes256_key_encrypt
aes256_key_encrypt:
    perm blk -> v0.1 ; pat IDENTITY
    xor khi.0, 0x01000000 -> f4.2
    pass zero ^ 0x01000000 -> f4.3
    pass khi(0,1,2,3) ^ f0.1 -> rk0.yc
    pass khi(1,2,3,0) ^ f1.1 -> rk1.yc
    pass khi(2,3,0,1) ^ f2.1 -> rk2.yc
    pass khi(3,0,1,2) ^ f3.1 -> rk3.yc ; count 7 ; jump aes256_key_round

.entry key aes256 decrypt
    perm khi -> v0.0 ; pat IDENTITY ; jump aes256_key_decrypt
aes256_key_decrypt:
    perm blk -> v0.1 ; pat IDENTITY
    xor khi.0, 0x01000000 -> f4.2
    pass zero ^ 0x01000000 -> f4.3
    pass khi.0 ^ f1.0 -> rk0.yc
    pass khi.2 ^ f3.0 -> rk1.yc
    pass blk.0 ^ f1.1 -> rk2.yc
    pass blk.2 ^ f3.1 -> rk3.yc ; count 7 ; jump aes256_key_round

# Form two round keys and write them by column
aes256_key_round:
    sbox_aes f3.1, 0 / rotl ^ f4.2 -> f4.0 ; rot 8
    pass f4.3 / gfmul -> f0.3 ; imm 0x02000000
    xor f4.0, f1.0 -> f5.0
    xor f4.0, f0.3 -> f0.2
    xor f5.0, f2.0 -> f6.0
    pass f4.0 ^ f5.0 -> rk4.yc
    xor f6.0, f3.0 -> f7.0 ; gap 1
    sbox_aes f7.0, 0 ^ f0.1 -> f4.1
    pass f6.0 ^ f7.0 -> rk5.yc
    xor f4.1, f1.1 -> f5.1 ; gap 1
    xor f5.1, f2.1 -> f6.1
    pass f4.1 ^ f5.1 -> rk6.yc
    xor f6.1, f3.1 -> f7.1 ; gap 1
    pass f6.1 ^ f7.1 -> rk7.yc ; loop aes256_key_round ; rk +4 ; swap

# Pair the K14 inverse diagonals with the K13 columns
    pass f(4,7,6,5).0 ^ f0.1 -> rk2.yc
    pass f(5,4,7,6).0 ^ f1.1 -> rk3.yc
    pass f(6,5,4,7).0 ^ f2.1 -> rk6.yc
    pass f(7,6,5,4).0 ^ f3.1 -> rk7.yc ; done
