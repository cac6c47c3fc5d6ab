package rpc_ecc_pkg;

  localparam int CHECK_BITS = 8;
  localparam int WORD_BITS = 64;
  localparam int RECORD_BITS = 120;

  typedef logic [RECORD_BITS-1:0][7:0] column_table_t;

  function automatic int weight(logic [7:0] value);
    int count;
    count = 0;
    for (int b = 0; b < 8; b++)
      count += int'(value[b]);
    return count;
  endfunction

  // weight 3 columns first, then weight 5, then weight 7, each in increasing order
  function automatic column_table_t data_columns();
    column_table_t columns;
    int next3;
    int next5;
    int next7;
    columns = '0;
    next3 = 0;
    next5 = 56;
    next7 = 112;
    for (int value = 0; value < 256; value++) begin
      case (weight(8'(value)))
        3: begin
          columns[next3] = 8'(value);
          next3++;
        end
        5: begin
          columns[next5] = 8'(value);
          next5++;
        end
        7: begin
          columns[next7] = 8'(value);
          next7++;
        end
        default: ;
      endcase
    end
    return columns;
  endfunction

  function automatic logic [7:0] data_column(int index);
    column_table_t columns;
    columns = data_columns();
    return columns[index];
  endfunction

  function automatic logic [7:0] check_column(int check);
    return 8'(1 << check);
  endfunction

  // data bits that feed one check bit
  function automatic logic [RECORD_BITS-1:0] check_mask(logic [2:0] check);
    column_table_t columns;
    logic [RECORD_BITS-1:0] mask;
    logic [7:0] column;
    columns = data_columns();
    for (int i = 0; i < RECORD_BITS; i++) begin
      column = columns[i];
      mask[i] = column[check];
    end
    return mask;
  endfunction

endpackage
