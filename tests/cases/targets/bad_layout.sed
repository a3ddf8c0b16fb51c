# bank 1 of the texel cache turned R90, and every LVT and RVT logic cell made SLVT
/^ *- u_cache\.u_bank1\.u_macro fakeram_256x64 /s/ N ;/ W ;/
/FILLER\|TAPCELL\|DECAP/!s/_ASAP7_75t_[RL] /_ASAP7_75t_SL /
