# every RVT and LVT logic cell made SLVT
/FILLER\|TAPCELL\|DECAP/!s/_ASAP7_75t_[RL] /_ASAP7_75t_SL /
