// ============================================================================
// model_check_tb.sv    Reference model against the network case
// ============================================================================

module model_check_tb;

  import mullein_model_pkg::*;

  localparam int STEPS   = 1200;
  localparam int RESULTS = 24;

  logic [15:0]  coefficient_data[24 * 24 + 1];
  logic [7:0]   row_scale_data[24 + 1];
  logic [15:0]  element_data[18 * 8 + 1];
  logic [127:0] step_data[STEPS + 1];
  logic [31:0]  reference_data[STEPS * RESULTS + 1];
  logic [31:0]  tolerance_data[RESULTS + 1];

  string case_directory;
  string coefficient_file;
  int    lanes;
  int    errors;

  // Every file ends with its own count of values, so a missing or short file
  // is caught in two-state simulators too.
  task automatic load(string name, int count, int last_word, output bit loaded);
    int handle;
    handle = $fopen(name, "r");
    loaded = handle != 0;
    if (!loaded) begin
      $display("FAIL cannot open %s", name);
      return;
    end
    $fclose(handle);
    if (last_word != count) begin
      $display("FAIL %s holds %0d values, expected %0d", name, last_word, count);
      loaded = 0;
    end
  endtask

  initial begin
    automatic mullein_model model;
    automatic bit          loaded;
    automatic bit          all_loaded = 1;
    automatic logic [143:0] probe_word;
    automatic longint      worst[RESULTS];
    automatic longint      difference;
    automatic longint      expected;
    automatic longint      actual;

    if (!$value$plusargs("case=%s", case_directory))
      case_directory = "tests/cases/inverter_rl";
    if (!$value$plusargs("coefficient_file=%s", coefficient_file))
      coefficient_file = {case_directory, "/coefficient.hex"};
    if (!$value$plusargs("lanes=%d", lanes))
      lanes = 6;

    // case files
    $readmemh(coefficient_file, coefficient_data);
    load(coefficient_file, 24 * 24, int'(coefficient_data[24 * 24]), loaded);
    all_loaded &= loaded;
    $readmemh({case_directory, "/row_scale.hex"}, row_scale_data);
    load({case_directory, "/row_scale.hex"}, 24, int'(row_scale_data[24]), loaded);
    all_loaded &= loaded;
    $readmemh({case_directory, "/element.hex"}, element_data);
    load({case_directory, "/element.hex"}, 18 * 8, int'(element_data[18 * 8]), loaded);
    all_loaded &= loaded;
    $readmemh({case_directory, "/step_input.hex"}, step_data);
    load({case_directory, "/step_input.hex"}, STEPS, int'(step_data[STEPS]), loaded);
    all_loaded &= loaded;
    $readmemh({case_directory, "/reference.hex"}, reference_data);
    load({case_directory, "/reference.hex"}, STEPS * RESULTS, int'(reference_data[STEPS * RESULTS]), loaded);
    all_loaded &= loaded;
    $readmemh({case_directory, "/tolerance.hex"}, tolerance_data);
    load({case_directory, "/tolerance.hex"}, RESULTS, int'(tolerance_data[RESULTS]), loaded);
    all_loaded &= loaded;
    if (!all_loaded)
      $fatal(1, "FAIL model check: case files");

    // configuration through the indirect address space
    model = new(lanes);
    for (int row = 0; row < 24; row++) begin
      for (int column = 0; column < 24; column++)
        model.cfg_write(32'h100 * (column % lanes) + model.columns_per_lane * row + column / lanes,
                        coefficient_data[24 * row + column]);
      model.cfg_write(32'h800 + row, {8'd0, row_scale_data[row]});
    end
    for (int address = 0; address < 18 * 8; address++)
      model.cfg_write(32'hC00 + address, element_data[address]);

    errors = 0;
    for (int row = 0; row < 24; row++)
      for (int column = 0; column < 24; column++)
        if (model.coefficient[row][column] !== coefficient_data[24 * row + column])
          errors++;
    if (errors != 0)
      $display("FAIL configuration mapping, %0d coefficients misplaced", errors);

    // steps against the floating-point solution
    foreach (worst[row])
      worst[row] = 0;
    for (int step = 0; step < STEPS; step++) begin
      probe_word = model.step(step_data[step], 24'sd0, 24'sd0);
      for (int row = 0; row < RESULTS; row++) begin
        actual = (row < 18) ? longint'(model.branch[row]) : longint'(model.probe[row - 18]);
        if (row >= 18 && probe_word[24 * (row - 18) +: 24] !== model.probe[row - 18])
          errors++;
        expected = longint'($signed(reference_data[RESULTS * step + row]));
        difference = actual * 256 - expected;
        if (difference < 0)
          difference = -difference;
        if (difference > worst[row])
          worst[row] = difference;
        if (difference > longint'(tolerance_data[row])) begin
          if (errors < 10)
            $display("step %0d row %0d: model %0d, reference %0.2f, tolerance %0.2f", step, row, actual,
                     real'(expected) / 256.0, real'(tolerance_data[row]) / 256.0);
          errors++;
        end
      end
    end

    for (int row = 0; row < RESULTS; row++)
      $display("row %2d  worst error %10.2f  tolerance %10.2f", row, real'(worst[row]) / 256.0,
               real'(tolerance_data[row]) / 256.0);
    if (errors != 0)
      $fatal(1, "FAIL model check: %0d errors", errors);
    $display("PASS model check: %0d steps, %0d values", STEPS, STEPS * RESULTS);
    $finish;
  end

endmodule
