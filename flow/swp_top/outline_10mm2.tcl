# swp_top outline of 10 mm2

# Die and bands: the crossbar strip takes the whole rows left under the area limit
set die_area_limit 10.0e6

# Macro rows, west to east. Row A leaves the centre line in the gap east of bank 1, which row B's wires pass
# through. Bank 5 stands across the line in row B with its address and control pins just east of it.
set row_a_macros {link bank0 bank1 bank2 bank3}
set row_b_macros {descriptors bank4 bank5 bank6 bank7}
set row_centres {row_a {gap bank1} row_b {macro bank5}}
set centre_pin A_ADDR
set centre_pin_offset 12.0

# Fences, each with its place and its cells' name patterns (escapes removed, brackets literal). A cell joins the
# first fence that matches it, and the rest of the logic stays anywhere in its strip. Places: macro ENTRY, along the macro's pin
# edge and across its width; partition INDEX, along the partition's north edge and across its width; centre,
# across the centre line, west or east, from the line out, and west_end or east_end, from the strip's end in,
# all across the crossbar strip around the fences of the kinds before and those above them in the table.
set fences {
  descriptor_port {macro descriptors} {u_bm/u_desc/*}
  bank4_wrapper   {macro bank4}       {u_xbar/u_bank4/u_sram/* u_xbar/u_bank4/u_mbist/*}
  bank5_wrapper   {macro bank5}       {u_xbar/u_bank5/u_sram/* u_xbar/u_bank5/u_mbist/*}
  bank6_wrapper   {macro bank6}       {u_xbar/u_bank6/u_sram/* u_xbar/u_bank6/u_mbist/*}
  bank7_wrapper   {macro bank7}       {u_xbar/u_bank7/u_sram/* u_xbar/u_bank7/u_mbist/*}
  arbiters        centre              {u_xbar/u_bank*/u_write_arbiter/* u_xbar/u_bank*/u_read_arbiter/* u_xbar/g_channel* u_xbar/u_bank5/*}
  counts          east                {u_bm/u_refcount* u_bm/u_pool*}
  register_copy   east                {u_rb_copy/*}
  registers       west_end            {u_regs/* u_tap/* u_bist_ctrl/* u_reg_rst_sync/*}
  buffer_manager  west                {u_bm/*}
  bank0           {macro bank0}       {u_xbar/u_bank0/*}
  bank4           {macro bank0}       {u_xbar/u_bank4/*}
  bank1           {macro bank1}       {u_xbar/u_bank1/*}
  bank2           {macro bank2}       {u_xbar/u_bank2/*}
  bank6           {macro bank2}       {u_xbar/u_bank6/*}
  bank3           {macro bank3}       {u_xbar/u_bank3/*}
  bank7           {macro bank3}       {u_xbar/u_bank7/*}
}
set fence_utilization 0.60

# Cells at the crossbar's own level, the offer and bank input selects, join the fence of their loads or drivers
set fence_followers {u_xbar/_*}

# The read returns stand over their own partitions, so they need no padding against the banks' read data
set padded_units {}
