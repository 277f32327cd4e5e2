# SM4 block and key programs
#
# Round-key layout, shared by both directions: word m+1 = {rk2m, rk2m+1}
# for m = 0 .. 15. Decryption reads the same words backwards, and word 0 and
# word 17 are only read by the unused last V of a loop.
#
# A round i is two words. V = X(i+1) xor X(i+2) xor rk(i) is formed one round
# ahead, then S gives X(i+4) = L(tau(X(i+3) xor V)) xor X(i). X(i) lives in
# file i mod 4, entry 0, and V in f4.0.

# Encrypt block
.entry block sm4 encrypt
    perm blk -> v0.0 ; pat IDENTITY ; gap 1 ; count 8 ; jump sm4_encrypt
sm4_encrypt:
    xor f1.0, rk1.hi ^ f2.0 -> f4.0 ; gap 1
sm4_encrypt_round:
    sbox_sm4 f3.0, f4.0 / sm4_l ^ f0.0 -> f0.0
    xor f2.0, rk1.lo ^ f3.0 -> f4.0 ; gap 1
    sbox_sm4 f0.0, f4.0 / sm4_l ^ f1.0 -> f1.0
    xor f3.0, rk2.hi ^ f0.0 -> f4.0 ; gap 1
    sbox_sm4 f1.0, f4.0 / sm4_l ^ f2.0 -> f2.0
    xor f0.0, rk2.lo ^ f1.0 -> f4.0 ; gap 1
    sbox_sm4 f2.0, f4.0 / sm4_l ^ f3.0 -> f3.0
    xor f1.0, rk3.hi ^ f2.0 -> f4.0 ; gap 1 ; loop sm4_encrypt_round ; rk +2
    perm f(3.0,2.0,1.0,0.0) -> out ; pat IDENTITY ; done

# Decrypt block
.entry block sm4 decrypt
    perm blk -> v0.0 ; pat IDENTITY ; gap 1 ; count 8 ; jump sm4_decrypt
sm4_decrypt:
    xor f1.0, rk16.lo ^ f2.0 -> f4.0 ; gap 1
sm4_decrypt_round:
    sbox_sm4 f3.0, f4.0 / sm4_l ^ f0.0 -> f0.0
    xor f2.0, rk16.hi ^ f3.0 -> f4.0 ; gap 1
    sbox_sm4 f0.0, f4.0 / sm4_l ^ f1.0 -> f1.0
    xor f3.0, rk15.lo ^ f0.0 -> f4.0 ; gap 1
    sbox_sm4 f1.0, f4.0 / sm4_l ^ f2.0 -> f2.0
    xor f0.0, rk15.hi ^ f1.0 -> f4.0 ; gap 1
    sbox_sm4 f2.0, f4.0 / sm4_l ^ f3.0 -> f3.0
    xor f1.0, rk14.lo ^ f2.0 -> f4.0 ; gap 1 ; loop sm4_decrypt_round ; rk -2
    perm f(3.0,2.0,1.0,0.0) -> out ; pat IDENTITY ; done

# Key expansion, one program for both directions
# K(i) lives in file i mod 4, V in f4.0 and CK(i) in f5.0; each CK byte
# grows by 28 a round.
.equ CK0 0x00070e15
.entry key sm4 encrypt
.entry key sm4 decrypt
    pass zero ^ CK0 -> f5.0 ; jump sm4_key
sm4_key:
    xor blk.1, 0x56aa3350 -> f1.0
    xor blk.2, 0x677d9197 -> f2.0
    xor blk.0, 0xa3b1bac6 -> f0.0
    xor f1.0, f5.0 ^ f2.0 -> f4.0
    xor blk.3, 0xb27022dc -> f3.0
    add f5.0, 0x1c1c1c1c -> f5.0 ; count 8

# Form four round keys and write them in pairs
sm4_key_round:
    sbox_sm4 f3.0, f4.0 / sm4_lkey ^ f0.0 -> f0.0
    xor f2.0, f5.0 ^ f3.0 -> f4.0
    add f5.0, 0x1c1c1c1c -> f5.0
    sbox_sm4 f0.0, f4.0 / sm4_lkey ^ f1.0 -> f1.0
    xor f3.0, f5.0 ^ f0.0 -> f4.0
    add f5.0, 0x1c1c1c1c -> f5.0
    sbox_sm4 f1.0, f4.0 / sm4_lkey ^ f2.0 -> f2.0
    xor f0.0, f5.0 ^ f1.0 -> f4.0
    add f5.0, 0x1c1c1c1c -> f5.0
    sbox_sm4 f2.0, f4.0 / sm4_lkey ^ f3.0 -> f3.0
    xor f1.0, f5.0 ^ f2.0 -> f4.0
    add f5.0, 0x1c1c1c1c -> f5.0
    pass f0.0 ^ f1.0 -> rk1.yc
    pass f2.0 ^ f3.0 -> rk2.yc ; loop sm4_key_round ; rk +2
    nop ; done
