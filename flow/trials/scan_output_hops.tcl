# Layout M2 of the run record "Top: violation mends": sourced from flow/lsq_top/place.tcl after the
# hop buffers, on the files of commit e5ec692. It uses that script's block, dbu, slices,
# slice_order and hop_band.

# A buffer in the band above each scan output of the chains' last slice, so that the chains leave
# the cluster over the north row instead of along the middle channel.
set chain_end [dict get $slices [lindex $slice_order end]]
set hop_y [expr {double($hop_band) / $dbu + 0.2}]
foreach chain {0 1 2 3 4 5 6 7} {
    set output [$chain_end findITerm "scan_out\[$chain\]"]
    set box [$output getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [[$output getNet] getName] -location [list $x $hop_y] \
        -buffer_name hop_buffer -net_name hop_net]
    set_dont_touch [list [[[$block findInst [get_full_name $buffer]] findITerm A] getNet] getName]]
}
