// ============================================================================
// mullein_model_pkg.sv    Bit-exact reference model of the solver tile
// ============================================================================

/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off DECLFILENAME */
package mullein_model_pkg;

  localparam int ROWS     = 24;
  localparam int COLUMNS  = 24;
  localparam int ELEMENTS = 18;
  localparam int PROBES   = 6;

  // ---------------------------------------------------------------- arithmetic

  function automatic logic signed [23:0] sat24(longint value);
    if (value > 64'sd8388607)
      return 24'sh7F_FFFF;
    if (value < -64'sd8388608)
      return 24'sh80_0000;
    return value[23:0];
  endfunction

  function automatic longint round_shift(longint value, int shift);
    longint half;
    half = (shift > 0) ? (64'sd1 <<< (shift - 1)) : 64'sd0;
    return (value + half) >>> shift;
  endfunction

  // ---------------------------------------------------------------- solver

  class mullein_model;

    int lanes;
    int columns_per_lane;

    logic signed [15:0] coefficient[ROWS][COLUMNS];
    logic [4:0]         row_scale[ROWS];

    logic signed [15:0] alpha[ELEMENTS][2];
    logic signed [15:0] beta[ELEMENTS][2];
    logic [4:0]         shift[ELEMENTS][2];

    logic signed [23:0] history[ELEMENTS];
    logic signed [23:0] branch[ELEMENTS];
    logic signed [23:0] probe[PROBES];

    // Bank words of columns 24 to 27, which exist at LANES = 5 and 7. They are
    // stored and read back but always meet a source of 0.
    logic signed [15:0] spare_coefficient[ROWS][4];

    /* verilator lint_off VARHIDDEN */
    function new(int lanes = 6);
      this.lanes = lanes;
      columns_per_lane = (COLUMNS + lanes - 1) / lanes;
      foreach (coefficient[row, column])
        coefficient[row][column] = '0;
      foreach (spare_coefficient[row, column])
        spare_coefficient[row][column] = '0;
      reset_solver();
    endfunction
    /* verilator lint_on VARHIDDEN */

    // The banks keep their words through a solver reset, the tables do not.
    function void reset_solver();
      foreach (row_scale[row])
        row_scale[row] = '0;
      foreach (alpha[element, state]) begin
        alpha[element][state] = '0;
        beta[element][state]  = '0;
        shift[element][state] = '0;
      end
      foreach (history[element]) begin
        history[element] = '0;
        branch[element]  = '0;
      end
      foreach (probe[k])
        probe[k] = '0;
    endfunction

    // ------------------------------------------------------------ configuration

    function void cfg_write(int unsigned address, logic [15:0] data);
      int unsigned lane;
      int unsigned offset;
      int unsigned row;
      int unsigned column;
      int unsigned element;
      int unsigned field;

      if (address < 'h800) begin
        lane   = address >> 8;
        offset = address & 'hFF;
        if (lane >= lanes || offset >= ROWS * columns_per_lane)
          return;
        row    = offset / columns_per_lane;
        column = (offset % columns_per_lane) * lanes + lane;
        if (column < COLUMNS)
          coefficient[row][column] = data;
        else
          spare_coefficient[row][column - COLUMNS] = data;
      end else if (address >= 'h800 && address < 'h800 + ROWS) begin
        row_scale[address - 'h800] = data[4:0];
      end else if (address >= 'hC00 && address < 'hC00 + 8 * ELEMENTS) begin
        element = (address - 'hC00) >> 3;
        field   = address & 7;
        case (field)
          0: alpha[element][0] = data;
          1: beta[element][0]  = data;
          2: shift[element][0] = data[4:0];
          4: alpha[element][1] = data;
          5: beta[element][1]  = data;
          6: shift[element][1] = data[4:0];
          default: ;
        endcase
      end
    endfunction

    function logic [15:0] cfg_read(int unsigned address);
      int unsigned lane;
      int unsigned offset;
      int unsigned row;
      int unsigned column;
      int unsigned element;
      int unsigned field;

      if (address < 'h800) begin
        lane   = address >> 8;
        offset = address & 'hFF;
        if (lane >= lanes || offset >= ROWS * columns_per_lane)
          return '0;
        row    = offset / columns_per_lane;
        column = (offset % columns_per_lane) * lanes + lane;
        if (column < COLUMNS)
          return coefficient[row][column];
        return spare_coefficient[row][column - COLUMNS];
      end

      if (address >= 'h800 && address < 'h800 + ROWS)
        return {11'd0, row_scale[address - 'h800]};

      if (address >= 'hC00 && address < 'hC00 + 8 * ELEMENTS) begin
        element = (address - 'hC00) >> 3;
        field   = address & 7;
        case (field)
          0: return alpha[element][0];
          1: return beta[element][0];
          2: return {11'd0, shift[element][0]};
          4: return alpha[element][1];
          5: return beta[element][1];
          6: return {11'd0, shift[element][1]};
          default: return '0;
        endcase
      end

      return '0;
    endfunction

    // ------------------------------------------------------------ one step

    function logic [143:0] step(logic [127:0] hub_word, logic signed [23:0] u4, logic signed [23:0] u5);
      logic signed [23:0] source[COLUMNS];
      logic signed [23:0] result[ROWS];
      logic [143:0]       probe_word;
      longint             sum;
      longint             update;
      int                 state;

      // sources of this step
      for (int element = 0; element < ELEMENTS; element++)
        source[element] = history[element];
      for (int j = 0; j < 4; j++)
        source[ELEMENTS + j] = hub_word[24 * j +: 24];
      source[22] = u4;
      source[23] = u5;

      // matrix product, row scale
      for (int row = 0; row < ROWS; row++) begin
        sum = 0;
        for (int column = 0; column < COLUMNS; column++)
          sum += longint'(coefficient[row][column]) * longint'(source[column]);
        result[row] = sat24(round_shift(sum, int'(row_scale[row])));
      end

      for (int element = 0; element < ELEMENTS; element++)
        branch[element] = result[element];
      for (int k = 0; k < PROBES; k++) begin
        probe[k] = result[ELEMENTS + k];
        probe_word[24 * k +: 24] = probe[k];
      end

      // histories for the next step
      for (int element = 0; element < ELEMENTS; element++) begin
        state  = hub_word[96 + element] ? 1 : 0;
        update = longint'(alpha[element][state]) * longint'(branch[element])
               + longint'(beta[element][state]) * longint'(history[element]);
        history[element] = sat24(round_shift(update, int'(shift[element][state])));
      end

      return probe_word;
    endfunction

  endclass

  // ---------------------------------------------------------------- ring node

  class mullein_ring_model;

    logic [1:0] own_tile;
    bit         ring_enable;
    logic [3:0] coupling_mask;
    logic [1:0] u4_tile;
    logic [1:0] u5_tile;
    logic [2:0] probe0_select;
    logic [2:0] probe1_select;

    // two entries a source tile, selected by stamp bit 0
    bit                 entry_valid[4][2];
    logic [11:0]        entry_stamp[4][2];
    logic signed [23:0] entry_value0[4][2];
    logic signed [23:0] entry_value1[4][2];

    function new();
      configure(2'd0, 1'b0, 4'd0, 2'd0, 2'd0, 3'd0, 3'd1);
      foreach (entry_valid[tile, index]) begin
        entry_valid[tile][index]  = 1'b0;
        entry_stamp[tile][index]  = '0;
        entry_value0[tile][index] = '0;
        entry_value1[tile][index] = '0;
      end
    endfunction

    function void configure(logic [1:0] tile_id, bit enable, logic [3:0] couple_mask, logic [1:0] u4_source,
                            logic [1:0] u5_source, logic [2:0] probe0, logic [2:0] probe1);
      own_tile      = tile_id;
      ring_enable   = enable;
      coupling_mask = couple_mask;
      u4_tile       = u4_source;
      u5_tile       = u5_source;
      probe0_select = probe0;
      probe1_select = probe1;
    endfunction

    // The own tile's bit of couple_mask is ignored, because own words are
    // never captured and a step would otherwise wait for ever.
    function logic [3:0] coupled_tiles();
      logic [3:0] mask;
      mask = coupling_mask;
      mask[own_tile] = 1'b0;
      return mask;
    endfunction

    function void capture(logic [63:0] word);
      logic [1:0]  source;
      logic [11:0] stamp;

      source = word[61:60];
      stamp  = word[59:48];
      if (word[63:62] != 2'b01 || !coupled_tiles()[source])
        return;
      entry_valid[source][stamp[0]]  = 1'b1;
      entry_stamp[source][stamp[0]]  = stamp;
      entry_value0[source][stamp[0]] = word[23:0];
      entry_value1[source][stamp[0]] = word[47:24];
    endfunction

    function bit removes(logic [63:0] word);
      return ring_enable && word[61:60] == own_tile;
    endfunction

    function bit entry_ready(int tile, logic [13:0] tag);
      logic [11:0] previous;
      previous = tag[11:0] - 12'd1;
      return entry_valid[tile][previous[0]] && entry_stamp[tile][previous[0]] == previous;
    endfunction

    function bit ready(logic [13:0] tag, bit first_step);
      if (first_step)
        return 1'b1;
      for (int tile = 0; tile < 4; tile++)
        if (coupled_tiles()[tile] && !entry_ready(tile, tag))
          return 1'b0;
      return 1'b1;
    endfunction

    function logic signed [23:0] u4(logic [13:0] tag, bit first_step);
      logic [11:0] previous;
      previous = tag[11:0] - 12'd1;
      if (first_step || !coupled_tiles()[u4_tile] || !entry_ready(int'(u4_tile), tag))
        return '0;
      return entry_value0[u4_tile][previous[0]];
    endfunction

    function logic signed [23:0] u5(logic [13:0] tag, bit first_step);
      logic [11:0] previous;
      previous = tag[11:0] - 12'd1;
      if (first_step || !coupled_tiles()[u5_tile] || !entry_ready(int'(u5_tile), tag))
        return '0;
      return entry_value1[u5_tile][previous[0]];
    endfunction

    // probe selects 6 and 7 give a value of 0
    function logic [23:0] probe_value(logic [143:0] probe_word, logic [2:0] select);
      if (select > 3'd5)
        return '0;
      return probe_word[24 * select +: 24];
    endfunction

    function logic [63:0] own_word(logic [13:0] tag, logic [143:0] probe_word);
      return {2'b01, own_tile, tag[11:0], probe_value(probe_word, probe1_select), probe_value(probe_word, probe0_select)};
    endfunction

  endclass

endpackage
/* verilator lint_on DECLFILENAME */
/* verilator lint_on UNUSEDSIGNAL */
