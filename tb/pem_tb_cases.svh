  // CASE FILES
  // Every array is one entry longer than a case may use and carries a value
  // that no file can hold, so a short or missing file shows at its last entry.
  localparam int CONFIG_LIMIT = 4096;
  localparam int PIXEL_LIMIT = 1 << 19;
  localparam int WORD_LIMIT = 1 << 16;
  localparam int FRAME_LIMIT = 256;
  localparam int RECORD_LIMIT = 8192;
  localparam logic [31:0] CONFIG_EMPTY = 32'hFFFF_FFFF;
  localparam logic [11:0] PIXEL_EMPTY = 12'hFFF;
  localparam logic [19:0] WORD_EMPTY = 20'hF_FFFF;

  // TRAILER FLAGS
  localparam logic [15:0] FLAG_ABORTED = 16'h0001;
  localparam logic [15:0] FLAG_EXHAUSTED = 16'h0002;
  localparam logic [15:0] FLAG_MERGE_OVERRUN = 16'h0004;
  localparam logic [15:0] FLAG_LINE_OVERRUN = 16'h0008;
  localparam logic [15:0] FLAG_DROPPED = 16'h0010;
  localparam logic [15:0] FLAG_LINE_LENGTH = 16'h0020;

  // COMPARE MODES OF A FRAME
  localparam int CASE_EVERY_WORD = 0;
  localparam int CASE_FLAGS_ONLY = 1;
  localparam int CASE_LINE_OVERRUN = 2;

  logic [31:0]  case_config [0:CONFIG_LIMIT];
  logic [11:0]  case_pixels [0:PIXEL_LIMIT];
  logic [19:0]  case_words [0:WORD_LIMIT];

  string case_name = "";
  string case_folder = "tests/cases/";
  bit    case_loaded = 1'b0;
  int    case_frames = 0;
  int    case_t_lo = 0;
  int    case_t_hi = 0;
  int    case_word_count = 0;
  int    case_pixel_count = 0;
  int    frame_height [0:FRAME_LIMIT-1];
  int    frame_vblank [0:FRAME_LIMIT-1];
  int    frame_hblank [0:FRAME_LIMIT-1];
  int    frame_pixel_base [0:FRAME_LIMIT-1];
  int    frame_compare [0:FRAME_LIMIT-1];

  // EXPECTED FRAMES
  int           expected_frames = 0;
  logic [15:0]  expected_header [0:FRAME_LIMIT-1];
  logic [15:0]  expected_trailer [0:FRAME_LIMIT-1][0:3];
  int           expected_record_first [0:FRAME_LIMIT-1];
  int           expected_record_count [0:FRAME_LIMIT-1];
  logic [127:0] expected_records [0:RECORD_LIMIT-1];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // Loads NAME.* from the case folder (tests/cases/ unless +cases= names another)
  // and splits the expected words into frames.
  // Returns 0, after a failure message, when the case is missing or malformed.
  function automatic bit load_case(input string name);
    string config_path;
    string pixel_path;
    string word_path;
    int    entry;
    int    base;
    int    word_index;
    int    records;
    bit    undefined;

    case_loaded = 1'b0;
    case_name = name;
    config_path = {case_folder, name, ".cfg.hex"};
    pixel_path = {case_folder, name, ".pix.hex"};
    word_path = {case_folder, name, ".exp.hex"};

    if (!file_exists(config_path) || !file_exists(pixel_path) || !file_exists(word_path)) begin
      fail($sformatf("case %s: a case file is missing (%s, %s, %s)", name, config_path, pixel_path, word_path));
      return 1'b0;
    end

    // CONFIGURATION
    for (int i = 0; i <= CONFIG_LIMIT; i++)
      case_config[i] = CONFIG_EMPTY;
    $readmemh(config_path, case_config);
    case_frames = case_config[0];
    case_t_lo = case_config[1];
    case_t_hi = case_config[2];
    case_word_count = case_config[3];
    case_pixel_count = case_config[4];
    if (case_config[0] == CONFIG_EMPTY || case_frames < 1 || case_frames > FRAME_LIMIT
        || case_config[5 + 4 * case_frames - 1] == CONFIG_EMPTY || case_config[5 + 4 * case_frames] != CONFIG_EMPTY) begin
      fail($sformatf("case %s: %s holds no valid frame list", name, config_path));
      return 1'b0;
    end
    if (case_pixel_count < 1 || case_pixel_count > PIXEL_LIMIT || case_word_count < 5 || case_word_count > WORD_LIMIT) begin
      fail($sformatf("case %s: %0d pixels and %0d words exceed the bench's arrays", name, case_pixel_count, case_word_count));
      return 1'b0;
    end

    base = 0;
    for (int f = 0; f < case_frames; f++) begin
      frame_height[f] = case_config[5 + 3 * f];
      frame_vblank[f] = case_config[6 + 3 * f];
      frame_hblank[f] = case_config[7 + 3 * f];
      frame_compare[f] = case_config[5 + 3 * case_frames + f];
      frame_pixel_base[f] = base;
      base += 1024 * frame_height[f];
      if (frame_height[f] < 3 || frame_height[f] > 1024 || frame_hblank[f] < 1) begin
        fail($sformatf("case %s: frame %0d has height %0d and blanking %0d", name, f, frame_height[f], frame_hblank[f]));
        return 1'b0;
      end
      if (frame_compare[f] < CASE_EVERY_WORD || frame_compare[f] > CASE_LINE_OVERRUN) begin
        fail($sformatf("case %s: frame %0d has compare mode %0d", name, f, frame_compare[f]));
        return 1'b0;
      end
    end
    if (base != case_pixel_count) begin
      fail($sformatf("case %s: frame heights give %0d pixels, the header says %0d", name, base, case_pixel_count));
      return 1'b0;
    end

    // PIXELS
    case_pixels[case_pixel_count - 1] = PIXEL_EMPTY;
    case_pixels[case_pixel_count] = PIXEL_EMPTY;
    $readmemh(pixel_path, case_pixels);
    if (case_pixels[case_pixel_count - 1] == PIXEL_EMPTY || case_pixels[case_pixel_count] != PIXEL_EMPTY) begin
      fail($sformatf("case %s: %s does not hold exactly %0d pixels", name, pixel_path, case_pixel_count));
      return 1'b0;
    end

    // EXPECTED WORDS
    case_words[case_word_count - 1] = WORD_EMPTY;
    case_words[case_word_count] = WORD_EMPTY;
    $readmemh(word_path, case_words);
    if (case_words[case_word_count - 1] == WORD_EMPTY || case_words[case_word_count] != WORD_EMPTY) begin
      fail($sformatf("case %s: %s does not hold exactly %0d words", name, word_path, case_word_count));
      return 1'b0;
    end

    expected_frames = 0;
    records = 0;
    word_index = 0;
    while (word_index < case_word_count) begin
      if (case_words[word_index][15:12] != 4'h8 || expected_frames >= FRAME_LIMIT) begin
        fail($sformatf("case %s: expected word %0d is 0x%04h where a header belongs", name, word_index, case_words[word_index][15:0]));
        return 1'b0;
      end
      expected_header[expected_frames] = case_words[word_index][15:0];
      expected_record_first[expected_frames] = records;
      word_index++;
      while (word_index < case_word_count && case_words[word_index][15:12] == 4'h1) begin
        if (word_index + 8 > case_word_count || records >= RECORD_LIMIT) begin
          fail($sformatf("case %s: record at word %0d is cut short", name, word_index));
          return 1'b0;
        end
        for (int w = 0; w < 8; w++)
          expected_records[records][127 - 16 * w -: 16] = case_words[word_index + w][15:0];
        records++;
        word_index += 8;
      end
      if (word_index + 4 > case_word_count || case_words[word_index][15:12] != 4'hF) begin
        fail($sformatf("case %s: no trailer at expected word %0d", name, word_index));
        return 1'b0;
      end
      for (int w = 0; w < 4; w++)
        expected_trailer[expected_frames][w] = case_words[word_index + w][15:0];
      expected_record_count[expected_frames] = records - expected_record_first[expected_frames];
      word_index += 4;
      expected_frames++;
    end

    if (expected_frames != case_frames) begin
      fail($sformatf("case %s: %0d frames in the configuration, %0d in the expected words", name, case_frames, expected_frames));
      return 1'b0;
    end

    // A frame is compared by its flags alone exactly when the model flags
    // label exhaustion or merge overrun, whose records are not defined.
    for (int f = 0; f < case_frames; f++) begin
      undefined = (expected_trailer[f][3] & (FLAG_EXHAUSTED | FLAG_MERGE_OVERRUN)) != 16'h0000;
      if ((frame_compare[f] == CASE_FLAGS_ONLY) != undefined) begin
        fail($sformatf("case %s: frame %0d has compare mode %0d with flags 0x%02h", name, f, frame_compare[f],
                       expected_trailer[f][3]));
        return 1'b0;
      end
    end

    $display("[%0t] case %s: %0d frames, %0d records, thresholds %0d and %0d", $time, name, case_frames, records, case_t_lo, case_t_hi);
    for (int f = 0; f < case_frames; f++)
      $display("[%0t]   frame %0d: %0d lines, blanking %0d and %0d, %0d records, flags 0x%02h, compare mode %0d", $time, f,
               frame_height[f], frame_hblank[f], frame_vblank[f], expected_record_count[f], expected_trailer[f][3],
               frame_compare[f]);
    case_loaded = 1'b1;
    return 1'b1;
  endfunction

  // Sum of the records that a case expects in frames first..first+count-1.
  function automatic int expected_records_in(input int first, input int count);
    int total;
    total = 0;
    for (int f = first; f < first + count; f++)
      total += expected_record_count[f];
    return total;
  endfunction
