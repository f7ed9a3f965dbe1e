# Stages of the latency path, from record read to product write
# Only rows marked "arith" count toward the spread. The record read and product write rows
# are SRAM access paths and are printed for reference.
set ::stages {
    record_read           memory {u_rec0.dout*/D u_rec1.dout*/D}
    farrow_v2_rows        arith  {u_resampler.u_farrow.g_lane*.v2_sum_1*/D u_resampler.u_farrow.g_lane*.v2_carry_1*/D u_resampler.u_farrow.g_lane*.v2_third_1*/D u_resampler.u_farrow.g_lane*.c1_1*/D u_resampler.u_farrow.g_lane*.base_1*/D}
    farrow_v2_add         arith  {u_resampler.u_farrow.g_lane*.v2_2*/D}
    farrow_v1_rows        arith  {u_resampler.u_farrow.g_lane*.v1_sum_3*/D u_resampler.u_farrow.g_lane*.v1_carry_3*/D}
    farrow_v1_add         arith  {u_resampler.u_farrow.g_lane*.v1_4*/D}
    farrow_y_rows         arith  {u_resampler.u_farrow.g_lane*.y_sum_5*/D u_resampler.u_farrow.g_lane*.y_carry_5*/D u_resampler.u_farrow.g_lane*.y_fraction_*_5*/D}
    farrow_y_add          arith  {u_resampler.u_farrow.y_i*/D u_resampler.u_farrow.y_q*/D}
    rotator_table         arith  {u_resampler.u_rotator.cos_0*/D u_resampler.u_rotator.sin_0*/D}
    rotator_rows          arith  {u_resampler.u_rotator.real_1*/D u_resampler.u_rotator.imag_1*/D}
    rotator_lower         arith  {u_resampler.u_rotator.real_*_2*/D u_resampler.u_rotator.imag_*_2*/D}
    rotator_round         arith  {u_resampler.u_rotator.x_*/D}
    butterfly_1           arith  {u_fft.u_stage1.out_*/D u_fft.u_delay1.hold*/D u_fft.u_delay1.pack*/D}
    butterfly_2           arith  {u_fft.u_stage2.out_*/D u_fft.u_delay2.hold*/D u_fft.u_delay2.pack*/D}
    twiddle_1_coefficient arith  {u_fft.u_twiddle1.coef_*/D}
    twiddle_1_reduce      arith  {u_fft.u_twiddle1.sum_*/D}
    twiddle_1_add         arith  {u_fft.u_twiddle1.out_*/D}
    butterfly_3           arith  {u_fft.u_stage3.out_*/D u_fft.u_delay3.line_*/D}
    butterfly_4           arith  {u_fft.u_stage4.out_*/D u_fft.u_delay4.line_*/D}
    twiddle_2_coefficient arith  {u_fft.u_twiddle2.coef_*/D}
    twiddle_2_reduce      arith  {u_fft.u_twiddle2.sum_*/D}
    twiddle_2_add         arith  {u_fft.u_twiddle2.out_*/D}
    butterfly_5           arith  {u_fft.u_stage5.out_*/D u_fft.u_delay5.line_*/D}
    butterfly_6           arith  {u_fft.u_stage6.out_*/D u_fft.u_delay6.line_*/D}
    twiddle_3_coefficient arith  {u_fft.u_twiddle3.coef_*/D}
    twiddle_3_reduce      arith  {u_fft.u_twiddle3.sum_*/D}
    twiddle_3_add         arith  {u_fft.u_twiddle3.out_*/D}
    butterfly_7           arith  {u_fft.u_stage7.out_*/D u_fft.u_delay7.line_*/D}
    butterfly_8           arith  {u_fft.u_stage8.out_*/D u_fft.u_delay8.back_*/D}
    code_multiply         arith  {u_code_mult.mult_re*/D u_code_mult.mult_im*/D}
    code_low_add          arith  {u_code_mult.low_re*/D u_code_mult.low_im*/D u_code_mult.high_re*/D u_code_mult.high_im*/D}
    code_rescale          arith  {u_code_mult.product_word*/D}
    product_write         memory {u_product.u_mem/A_DIN*}
}

# Clock pins of the arithmetic stages' capture registers
proc stage_clock_pins {} {
    set pins {}
    foreach {stage kind patterns} $::stages {
        if {$kind ne "arith"} {
            continue
        }
        foreach pattern $patterns {
            lappend pins {*}[get_pins -quiet [regsub {/D$} $pattern /CLK]]
        }
    }
    return $pins
}

# Port budget reference pins
# The SDC takes the register clock pin nearest the mean arrival as every port budget's
# -reference_pin. A flow-only uncertainty on that pin would move every port budget with it,
# so the flow's margins leave it out (layout t1, where it was a butterfly_4 capture register
# and 71 candidate outputs read 2.45 ns short in repair).
proc sdc_reference_pins {sdc_file} {
    set file [open $sdc_file]
    set text [read $file]
    close $file
    set names {}
    foreach {match name} [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
        if {$name ni $names} {
            lappend names $name
        }
    }
    return $names
}

proc without_pins {pins names} {
    set kept {}
    foreach pin $pins {
        if {[get_full_name $pin] ni $names} {
            lappend kept $pin
        }
    }
    return $kept
}
