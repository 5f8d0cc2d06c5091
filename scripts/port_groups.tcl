# Port groups of fld_top

# Each group: label, ports, direction, budget clock, multicycle on the port clock, outside max and min (ns)
# The multicycles hold only for a neighbour that moves these ports on the edges of their own
# divided clock, found from dec_phase and mac_phase.
set port_groups {
  dec_out  "dec_* outputs"   {dec_data[*] dec_valid dec_last dec_abort dec_slot[*] dec_sector[*]}
           output dclk2 2 7.6 0
  dec_in   "dec_ready"       {dec_ready}
           input dclk2 2 7.6 0
  mac_out  "mac_* outputs"   {mac_drc[*] mac_drc_cover[*] mac_valid mac_rpc[*] mac_drclock[*] mac_pcb_valid[*]}
           output dclk4 4 17.0 0
  phase    "dec_phase, mac_phase" {dec_phase mac_phase}
           output dclk 1 4.2 0
  smp_in   "smp_*"           {smp_data[*] smp_valid}
           input dclk 1 3.4 0
  ahb_in   "ahb_* inputs"    {ahb_hsel ahb_haddr[*] ahb_htrans[1] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}
           input hclk 1 6.2 0
  ahb_out  "ahb_* outputs"   {ahb_hrdata[*] ahb_hreadyout ahb_hresp}
           output hclk 1 6.2 0
}

# The port clock that each budget clock comes from
set port_clocks {dclk dclk dclk2 dclk dclk4 dclk hclk hclk}
