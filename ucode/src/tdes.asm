# Triple-DES block and key programs
#
# Round-key layout of the slot pair: word 16k+i holds round key i of key k+1
# (K1, K2, K3) in bits [47:0], in the order of encryption. Decryption reads
# the same words backwards.
#
# The halves live in f2.0 and f3.0 and each round updates one of them in
# place, so the halves swap between DES stages without a move. The block's
# zero upper words from IP are replaced by f0.1 and f1.1, which are cleared
# because the engine ignores bits [127:64] of the input.

# Encrypt block: E(K1), D(K2), E(K3)
.entry block tdes encrypt
    perm blk -> v0.0 ; pat DES_IP ; count 8 ; jump tdes_encrypt
tdes_encrypt:
    pass zero -> f0.1
tdes_encrypt_first:
    desf f3.0, rk0 ^ f2.0 -> f2.0 ; gap 1
    desf f2.0, rk1 ^ f3.0 -> f3.0 ; gap 1 ; loop tdes_encrypt_first ; rk +2
    desf f2.0, rk17 ^ f3.0 -> f3.0 ; count 7
    pass zero -> f1.1
tdes_encrypt_second:
    desf f3.0, rk16 ^ f2.0 -> f2.0 ; gap 1
    desf f2.0, rk15 ^ f3.0 -> f3.0 ; gap 1 ; loop tdes_encrypt_second ; rk -2
    desf f3.0, rk14 ^ f2.0 -> f2.0 ; gap 1 ; count 8
tdes_encrypt_third:
    desf f3.0, rk30 ^ f2.0 -> f2.0 ; gap 1
    desf f2.0, rk31 ^ f3.0 -> f3.0 ; gap 1 ; loop tdes_encrypt_third ; rk +2
    perm f(0.1,1.1,3.0,2.0) -> out ; pat DES_FP ; done

# Decrypt block: D(K3), E(K2), D(K1)
.entry block tdes decrypt
    perm blk -> v0.0 ; pat DES_IP ; count 8 ; jump tdes_decrypt
tdes_decrypt:
    pass zero -> f0.1
tdes_decrypt_first:
    desf f3.0, rk47 ^ f2.0 -> f2.0 ; gap 1
    desf f2.0, rk46 ^ f3.0 -> f3.0 ; gap 1 ; loop tdes_decrypt_first ; rk -2
    desf f2.0, rk30 ^ f3.0 -> f3.0 ; count 7
    pass zero -> f1.1
tdes_decrypt_second:
    desf f3.0, rk31 ^ f2.0 -> f2.0 ; gap 1
    desf f2.0, rk32 ^ f3.0 -> f3.0 ; gap 1 ; loop tdes_decrypt_second ; rk +2
    desf f3.0, rk33 ^ f2.0 -> f2.0 ; gap 1 ; count 8
tdes_decrypt_third:
    desf f3.0, rk17 ^ f2.0 -> f2.0 ; gap 1
    desf f2.0, rk16 ^ f3.0 -> f3.0 ; gap 1 ; loop tdes_decrypt_third ; rk -2
    perm f(0.1,1.1,3.0,2.0) -> out ; pat DES_FP ; done

# Key expansion, one program for both directions
# Round key i of every key is one selection of its 64 key bits, held as
# pattern DES_KEY0+i, which works on both 64-bit halves of the source.
.entry key tdes encrypt
.entry key tdes decrypt
    permi khi -> rk0.lo ; pat DES_KEY0 ; count 16 ; jump tdes_key_second
tdes_key_round:
    permi khi -> rk0.lo ; pat DES_KEY0
tdes_key_second:
    permi blk -> rk16.hi ; pat DES_KEY0
    permi blk -> rk32.lo ; pat DES_KEY0 ; loop tdes_key_round ; rk +1
    nop ; done
