! Bad input for scripts/svf_replay.py: the memory BIST sequence of stats_top as
! scripts/svf_bist.py writes it, with bit 0 of the last expected TDO set, as if
! slice 0's histogram bank 0, copy 0 had failed. The replay must fail on that
! bit alone.

FREQUENCY 5.00E+07 HZ;
HIR 0;
TIR 0;
HDR 0;
TDR 0;
ENDIR IDLE;
ENDDR IDLE;

! TAP reset, with tms high on the first edges after trst_n rises
TRST ON;
RUNTEST RESET 4 TCK;
TRST OFF;
RUNTEST RESET 5 TCK ENDSTATE IDLE;

! Instruction capture 0001 and IDCODE
SIR 4 TDI (1) TDO (1) MASK (F);
SDR 32 TDI (00000000) TDO (15AF0001) MASK (FFFFFFFF);

! Start through BIST_CTRL
SIR 4 TDI (8) TDO (1) MASK (F);
SDR 1 TDI (1);

! The run is under way: running set, done clear
SIR 4 TDI (9) TDO (1) MASK (F);
SDR 32 TDI (00000000) TDO (40000000) MASK (FFFFFFFF);

! March C- on all 29 macros
RUNTEST IDLE 248 TCK 4.951E-06 SEC;

! Pass: done set, running clear, no fail bit
SDR 32 TDI (00000000) TDO (20000001) MASK (FFFFFFFF);
