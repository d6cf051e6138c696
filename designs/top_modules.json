[
  "psb_bank_read",
  "psb_ch_status",
  "psb_skid_fifo",
  "psb_stage_ctrl"
]
