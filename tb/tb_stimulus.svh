// Stream beats and CTU records

  localparam int NO_LIMIT = 32'h3FFF_FFFF;

  picture_generator picture = new(1);
  stream_record     streams[3];
  ctu_record        records[$];
  int               stream_rows = 0;

  initial for (int s = 0; s < 3; s++) streams[s] = new();

  function automatic int unsigned draw();
    return picture.draw();
  endfunction

  function automatic int draw_range(int low, int high);
    return picture.draw_range(low, high);
  endfunction

  // Queue one CTU
  function automatic ctu_record schedule_ctu(int picture_row, int column, bit first_of_row);
    ctu_record record = new(lanes);
    record.number = records.size();
    record.picture_row = picture_row;
    record.column = column;
    record.first_of_row = first_of_row;
    if (first_of_row) stream_rows++;
    record.stream_row = stream_rows - 1;
    picture.queue_ctu(record, streams[MV], streams[SRC], streams[REF]);
    records.push_back(record);
    return record;
  endfunction

  function automatic void schedule_row(int picture_row, int count);
    for (int column = 0; column < count; column++) void'(schedule_ctu(picture_row, column, column == 0));
  endfunction
