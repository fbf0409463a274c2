`timescale 1ns/1ps

package mcfe_ref_pkg;

  typedef logic [41:0] sector_address_t;
  typedef logic [39:0] line_t;
  typedef logic [32:0] entry_t;
  typedef logic [255:0] sector_t;

  typedef struct packed {
    logic [7:0] id;
    logic [1:0] size;
    logic [1023:0] data;
  } response_t;

  // splitmix64 finalizer
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = (x ^ (x >> 30)) * 64'hBF58476D1CE4E5B9;
    x = (x ^ (x >> 27)) * 64'h94D049BB133111EB;
    return x ^ (x >> 31);
  endfunction

  // contents before any write, shared by the checker and the channel model
  function automatic sector_t initial_sector(sector_address_t address, logic [63:0] seed);
    sector_t word;
    for (int i = 0; i < 4; i++) begin
      word[64*i +: 64] = mix64({22'd0, address} ^ mix64(seed + 64'(i) + 64'h5EC7_0000));
    end
    return word;
  endfunction

  function automatic logic [1:0] initial_size(line_t line, logic [63:0] seed, int fixed_size);
    logic [63:0] hash;
    if (fixed_size >= 0) begin
      return 2'(fixed_size);
    end
    hash = mix64({24'd0, line} ^ mix64(seed ^ 64'h517E_0000_0000));
    return hash[1:0];
  endfunction

  class mcfe_random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = mix64(seed ^ 64'h2545F4914F6CDD1D);
    endfunction

    function logic [63:0] next();
      state = state + 64'h9E3779B97F4A7C15;
      return mix64(state);
    endfunction

    function int below(int limit);
      logic [63:0] value;
      if (limit <= 1) begin
        return 0;
      end
      value = next();
      return int'(value[31:0] % 32'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function sector_t sector();
      sector_t word;
      for (int i = 0; i < 4; i++) begin
        word[64*i +: 64] = next();
      end
      return word;
    endfunction
  endclass

  // sectors and line sizes of one channel
  class mcfe_memory;
    logic [63:0] seed;
    int fixed_size;
    sector_t sectors [sector_address_t];
    sector_t size_words [entry_t];

    function new(logic [63:0] seed, int fixed_size);
      this.seed = seed;
      this.fixed_size = fixed_size;
    endfunction

    function sector_t sector(sector_address_t address);
      if (sectors.exists(address)) begin
        return sectors[address];
      end
      return initial_sector(address, seed);
    endfunction

    function void write_sector(sector_address_t address, sector_t data);
      sectors[address] = data;
    endfunction

    function sector_t size_word(entry_t entry);
      sector_t word;
      if (size_words.exists(entry)) begin
        return size_words[entry];
      end
      for (int k = 0; k < 128; k++) begin
        word[2*k +: 2] = initial_size({entry, 7'(k)}, seed, fixed_size);
      end
      return word;
    endfunction

    function void write_size_word(entry_t entry, sector_t word);
      size_words[entry] = word;
    endfunction

    function logic [1:0] line_size(line_t line);
      sector_t word;
      word = size_word(line[39:7]);
      return word[2*line[6:0] +: 2];
    endfunction

    function void set_line_size(line_t line, logic [1:0] size);
      sector_t word;
      word = size_word(line[39:7]);
      word[2*line[6:0] +: 2] = size;
      size_words[line[39:7]] = word;
    endfunction

    function void copy(mcfe_memory source);
      sectors.delete();
      size_words.delete();
      foreach (source.sectors[address]) begin
        sectors[address] = source.sectors[address];
      end
      foreach (source.size_words[entry]) begin
        size_words[entry] = source.size_words[entry];
      end
      seed = source.seed;
      fixed_size = source.fixed_size;
    endfunction
  endclass

  // reference model of the block, requests applied in acceptance order
  class mcfe_ref_model;
    mcfe_memory memory;
    response_t expected [$];

    function new(logic [63:0] seed, int fixed_size);
      memory = new(seed, fixed_size);
    endfunction

    function response_t read(line_t line, logic [7:0] id);
      response_t response;
      response.id = id;
      response.size = memory.line_size(line);
      response.data = '0;
      for (int k = 0; k <= int'(response.size); k++) begin
        response.data[256*k +: 256] = memory.sector({line, 2'(k)});
      end
      expected.push_back(response);
      return response;
    endfunction

    function void write(line_t line, logic [1:0] size, logic [1023:0] data);
      for (int k = 0; k <= int'(size); k++) begin
        memory.write_sector({line, 2'(k)}, data[256*k +: 256]);
      end
      memory.set_line_size(line, size);
    endfunction

    // after a core reset only what reached the channel survives, and outstanding requests get no response
    function void abandon(mcfe_memory channel);
      expected.delete();
      memory.copy(channel);
    endfunction
  endclass

endpackage
