// verilator coverage_off
module coverage_hook;

    import "DPI-C" function void coverage_write(input string file);

    string file;

    // the testbench calls final on the model when a case ends, passed or failed
    final
        if ($value$plusargs("coverage_file=%s", file))
            coverage_write(file);

endmodule

bind paff_top coverage_hook coverage ();
