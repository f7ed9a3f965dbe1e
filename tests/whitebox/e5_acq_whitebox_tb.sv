// Top-level testbench with checks on the SRAM wrappers inside the design

module e5_acq_whitebox_tb;

    e5_acq_tb bench ();

    // Read registers of the SRAM wrappers
    e5_acq_wrapper_checks #(.NAME("u_rec0"), .WIDTH(64)) rec0_checks (
        .armed    (bench.checks_armed),
        .clk      (bench.dut.u_rec0.clk),
        .rst_n    (bench.dut.u_rec0.rst_n),
        .bist_en  (bench.dut.u_rec0.bist_en),
        .men      (bench.dut.u_rec0.men),
        .ren      (bench.dut.u_rec0.ren),
        .bist_men (bench.dut.u_rec0.bist_men),
        .bist_ren (bench.dut.u_rec0.bist_ren),
        .dout     (bench.dut.u_rec0.dout)
    );

    e5_acq_wrapper_checks #(.NAME("u_rec1"), .WIDTH(64)) rec1_checks (
        .armed    (bench.checks_armed),
        .clk      (bench.dut.u_rec1.clk),
        .rst_n    (bench.dut.u_rec1.rst_n),
        .bist_en  (bench.dut.u_rec1.bist_en),
        .men      (bench.dut.u_rec1.men),
        .ren      (bench.dut.u_rec1.ren),
        .bist_men (bench.dut.u_rec1.bist_men),
        .bist_ren (bench.dut.u_rec1.bist_ren),
        .dout     (bench.dut.u_rec1.dout)
    );

    e5_acq_wrapper_checks #(.NAME("u_fftd128"), .WIDTH(64)) fftd128_checks (
        .armed    (bench.checks_armed),
        .clk      (bench.dut.u_fftd128.clk),
        .rst_n    (bench.dut.u_fftd128.rst_n),
        .bist_en  (bench.dut.u_fftd128.bist_en),
        .men      (bench.dut.u_fftd128.men),
        .ren      (bench.dut.u_fftd128.ren),
        .bist_men (bench.dut.u_fftd128.bist_men),
        .bist_ren (bench.dut.u_fftd128.bist_ren),
        .dout     (bench.dut.u_fftd128.dout)
    );

    e5_acq_wrapper_checks #(.NAME("u_fftd64"), .WIDTH(64)) fftd64_checks (
        .armed    (bench.checks_armed),
        .clk      (bench.dut.u_fftd64.clk),
        .rst_n    (bench.dut.u_fftd64.rst_n),
        .bist_en  (bench.dut.u_fftd64.bist_en),
        .men      (bench.dut.u_fftd64.men),
        .ren      (bench.dut.u_fftd64.ren),
        .bist_men (bench.dut.u_fftd64.bist_men),
        .bist_ren (bench.dut.u_fftd64.bist_ren),
        .dout     (bench.dut.u_fftd64.dout)
    );

    e5_acq_wrapper_checks #(.NAME("u_replica"), .WIDTH(32)) replica_checks (
        .armed    (bench.checks_armed),
        .clk      (bench.dut.u_replica.clk),
        .rst_n    (bench.dut.u_replica.rst_n),
        .bist_en  (bench.dut.u_replica.bist_en),
        .men      (bench.dut.u_replica.men),
        .ren      (bench.dut.u_replica.ren),
        .bist_men (bench.dut.u_replica.bist_men),
        .bist_ren (bench.dut.u_replica.bist_ren),
        .dout     (bench.dut.u_replica.dout)
    );

    e5_acq_wrapper_checks #(.NAME("u_product port a"), .WIDTH(32)) product_a_checks (
        .armed    (bench.checks_armed),
        .clk      (bench.dut.u_product.clk),
        .rst_n    (bench.dut.u_product.rst_n),
        .bist_en  (bench.dut.u_product.bist_en),
        .men      (bench.dut.u_product.a_men),
        .ren      (bench.dut.u_product.a_ren),
        .bist_men (bench.dut.u_product.a_bist_men),
        .bist_ren (bench.dut.u_product.a_bist_ren),
        .dout     (bench.dut.u_product.a_dout)
    );

    e5_acq_wrapper_checks #(.NAME("u_product port b"), .WIDTH(32)) product_b_checks (
        .armed    (bench.checks_armed),
        .clk      (bench.dut.u_product.clk),
        .rst_n    (bench.dut.u_product.rst_n),
        .bist_en  (bench.dut.u_product.bist_en),
        .men      (bench.dut.u_product.b_men),
        .ren      (bench.dut.u_product.b_ren),
        .bist_men (bench.dut.u_product.b_bist_men),
        .bist_ren (bench.dut.u_product.b_bist_ren),
        .dout     (bench.dut.u_product.b_dout)
    );

    e5_acq_wrapper_checks #(.NAME("u_zoom0"), .WIDTH(32)) zoom0_checks (
        .armed    (bench.checks_armed),
        .clk      (bench.dut.u_zoom0.clk),
        .rst_n    (bench.dut.u_zoom0.rst_n),
        .bist_en  (bench.dut.u_zoom0.bist_en),
        .men      (bench.dut.u_zoom0.men),
        .ren      (bench.dut.u_zoom0.ren),
        .bist_men (bench.dut.u_zoom0.bist_men),
        .bist_ren (bench.dut.u_zoom0.bist_ren),
        .dout     (bench.dut.u_zoom0.dout)
    );

    e5_acq_wrapper_checks #(.NAME("u_zoom1"), .WIDTH(32)) zoom1_checks (
        .armed    (bench.checks_armed),
        .clk      (bench.dut.u_zoom1.clk),
        .rst_n    (bench.dut.u_zoom1.rst_n),
        .bist_en  (bench.dut.u_zoom1.bist_en),
        .men      (bench.dut.u_zoom1.men),
        .ren      (bench.dut.u_zoom1.ren),
        .bist_men (bench.dut.u_zoom1.bist_men),
        .bist_ren (bench.dut.u_zoom1.bist_ren),
        .dout     (bench.dut.u_zoom1.dout)
    );

    // Verdict after the bench's own, which ends the run with $finish
    final begin
        int errors;
        errors = rec0_checks.error_count + rec1_checks.error_count + fftd128_checks.error_count
                 + fftd64_checks.error_count + replica_checks.error_count + product_a_checks.error_count
                 + product_b_checks.error_count + zoom0_checks.error_count + zoom1_checks.error_count;
        if (errors == 0)
            $display("WHITEBOX PASS");
        else
            $display("WHITEBOX FAIL (%0d errors)", errors);
    end

endmodule
