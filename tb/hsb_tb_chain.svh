class hsb_tb_chain;

  int serial;
  int descriptor;
  int lane;
  int beats;
  int width_max;
  int state;
  bit counted;

  // stored LLRs as decompression gives them, beat k at [16k +: 16]
  byte stored [];

  // expected lines in chain order, header line of unit u at 16u
  logic [511:0] lines [];
  logic [511:0] line_mask [];
  int data_lines;
  int header_lines;
  int line_count;
  int page_count;
  bit built;

  // pages in the order of their first write
  int pages [$];
  bit line_written [];

  // writes seen on its pages while its state was uncertain
  longint conflict_cycles [$];
  int conflict_pages [$];
  int conflict_lanes [$];

  function new(input int serial, input int descriptor, input int lane);
    this.serial = serial;
    this.descriptor = descriptor;
    this.lane = lane;
    this.state = CHAIN_LIVE;
    this.counted = 0;
    this.built = 0;
  endfunction

  function byte stored_llr(input int index);
    if (index < stored.size())
      return stored[index];
    return 0;
  endfunction

  function void build(const ref byte delivered [], input int beat_count, input int width_setting);
    int groups;
    int big;
    int width;
    int exponent;
    int field;
    int value;
    int fill;
    int count;
    int unit;
    logic [511:0] current;
    logic [511:0] data [$];
    logic [33:0] entries [];
    int group_line [];
    int group_slot [];
    logic [33:0] entry;
    logic [511:0] header;
    logic [511:0] header_mask;

    beats = beat_count;
    width_max = effective_width(width_setting);
    // half a group at the end of an odd block reads as zeros, which pack the same as the line's zero padding
    groups = (beats + 1) / 2;
    stored = new[beats * 16];
    group_line = new[groups];
    group_slot = new[groups];
    current = '0;
    fill = 0;

    for (int g = 0; g < groups; g++) begin
      big = 1;
      for (int i = 0; i < 32; i++)
        if (32 * g + i < beats * 16 && llr_width(delivered[32 * g + i]) > big)
          big = llr_width(delivered[32 * g + i]);
      width = big < 3 ? 3 : big;
      if (width > width_max)
        width = width_max;
      exponent = big > width ? big - width : 0;
      group_line[g] = data.size();
      group_slot[g] = (width - 3) | (exponent << 2);

      for (int i = 0; i < 32; i++) begin
        value = 32 * g + i < beats * 16 ? delivered[32 * g + i] : 0;
        field = value >>> exponent;
        if (32 * g + i < beats * 16)
          stored[32 * g + i] = byte'(field << exponent);
        for (int b = 0; b < width; b++) begin
          current[fill] = field[b];
          fill++;
          if (fill == LINE_BITS) begin
            data.push_back(current);
            current = '0;
            fill = 0;
          end
        end
      end
    end
    if (fill > 0)
      data.push_back(current);

    data_lines = data.size();
    entries = new[data_lines];
    foreach (entries[i])
      entries[i] = '0;
    for (int g = 0; g < groups; g++) begin
      entry = entries[group_line[g]];
      count = int'(entry[2:0]);
      entry[3 + 5 * count +: 5] = group_slot[g][4:0];
      entry[2:0] = 3'(count + 1);
      entries[group_line[g]] = entry;
    end
    entry = entries[data_lines - 1];
    entry[33] = 1'b1;
    entries[data_lines - 1] = entry;

    header_lines = (data_lines + 14) / 15;
    line_count = data_lines + header_lines;
    page_count = (line_count + 31) / 32;
    lines = new[line_count];
    line_mask = new[line_count];
    for (int u = 0; u < header_lines; u++) begin
      header = '0;
      header_mask = '0;
      header_mask[511:510] = 2'b11;
      for (int j = 0; j < 15; j++)
        if (15 * u + j < data_lines) begin
          header[34 * j +: 34] = entries[15 * u + j];
          header_mask[34 * j +: 34] = '1;
        end
      lines[16 * u] = header;
      line_mask[16 * u] = header_mask;
      for (int j = 0; j < 15; j++)
        if (15 * u + j < data_lines) begin
          lines[16 * u + 1 + j] = data[15 * u + j];
          line_mask[16 * u + 1 + j] = '1;
        end
    end
    built = 1;
  endfunction

  function int page_index(input int page);
    foreach (pages[i])
      if (pages[i] == page)
        return i;
    return -1;
  endfunction

endclass
