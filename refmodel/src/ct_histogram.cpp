// Trace histograms

#include <algorithm>
#include <cstdio>
#include <map>

#include "ct_refmodel.h"

namespace ct_ref {

int latency_class(int side, int opcode) {
  if (side == kHost) {
    switch (opcode) {
      case kRdShared: case kRdOwn: case kRdNc: return 0;
      case kWrFull: case kWrMask: return 1;
      case kTouch: return 2;
      case kCoDirty: case kCoClean: return 3;
    }
    return -1;
  }
  switch (opcode) {
    case kRdOwn: case kRdNc: return 4;
    case kWrFull: case kWrMask: return 5;
    case kCoDirty: case kCoClean: return 6;
  }
  return -1;
}

// place of an event among the events of one cycle, which the trace writes in this order
static int source_rank(const TraceEvent& e) {
  switch (e.event) {
    case 2: case 3: return 0 + e.side;
    case 5: case 6: case 7: return 2 + e.slice;
    case 4: return 6 + e.side;
    case 1: return 8 + e.side;
    case 8: case 9: return 10 + e.side;
    case 10: return 12;
  }
  return 13;
}

Histograms::Histograms() : words_(kHistogramWords, 0) {
  reporter_ = [](const std::string& text) { printf("%s\n", text.c_str()); };
}

void Histograms::set_reporter(std::function<void(const std::string&)> reporter) {
  reporter_ = std::move(reporter);
}

int Histograms::fail(const std::string& text) {
  ++errors_;
  if (reporter_) reporter_("ct_ref histogram mismatch: " + text);
  return 1;
}

void Histograms::arm(const int occupancy[kSlices]) {
  armed_ = true;
  frozen_ = false;
  events_.clear();
  std::fill(words_.begin(), words_.end(), 0);
  std::copy(occupancy, occupancy + kSlices, initial_);
  unmatched_responses_ = 0;
  unanswered_ = 0;
}

int Histograms::event(const TraceEvent& e) {
  char text[160];
  snprintf(text, sizeof text, "trace event %d slice %d entry %d line 0x%x opcode %d time %u",
           e.event, e.slice, e.entry, e.line, e.opcode, e.time);
  if (!armed_) return fail(std::string(text) + " before the trace was armed");
  if (frozen_) return fail(std::string(text) + " after the trace froze");
  if (e.event < 1 || e.event > 11 || e.slice < 0 || e.slice >= kSlices || e.entry < 0 ||
      e.entry >= kEntries || e.line > kLineMask || e.opcode < 0 || e.opcode > 31 ||
      e.status < 0 || e.status > 3 || e.side < 0 || e.side > 1)
    return fail(std::string("cannot parse ") + text);
  if (e.wrapped) return fail(std::string(text) + ": the trace wrapped, so it no longer holds every "
                             "event that the histograms counted");
  if (!events_.empty() && e.time < events_.back().time)
    return fail(std::string(text) + ": time goes backwards");
  // one event per source and cycle, in source order
  if (!events_.empty() && e.time == events_.back().time &&
      source_rank(e) <= source_rank(events_.back()))
    return fail(std::string(text) + ": out of source order within its cycle");
  events_.push_back(e);
  if (e.event == 11) return freeze(e.time);
  return 0;
}

int Histograms::freeze(uint32_t time) {
  if (!armed_) return fail("freeze before the trace was armed");
  if (frozen_) return fail("freeze of a frozen trace");
  if (!events_.empty() && events_.back().time > time)
    return fail("freeze before the last trace event");
  frozen_ = true;
  compute(time);
  return 0;
}

void Histograms::compute(uint32_t end) {
  auto add = [&](int word, uint64_t count) {
    uint64_t sum = words_[word] + count;
    words_[word] = sum > 0xffffffffull ? 0xffffffffu : static_cast<uint32_t>(sum);
  };

  // occupancy: a sample in cycle t counts the allocations and retirements before t
  int occupancy[kSlices];
  std::copy(initial_, initial_ + kSlices, occupancy);
  bool out_of_range = false;
  auto sample = [&](uint64_t count) {
    if (count == 0) return;
    for (int s = 0; s < kSlices; ++s) {
      if (occupancy[s] < 0 || occupancy[s] >= kOccupancyBins) {
        out_of_range = true;
        continue;
      }
      add(s * kOccupancyBins + occupancy[s], count);
    }
  };
  uint64_t next = 0;
  for (auto& e : events_) {
    if (e.time >= next && next < end) {
      uint64_t last = std::min<uint64_t>(e.time, end - 1);
      sample(last - next + 1);
    }
    if (e.time + 1ull > next) next = e.time + 1ull;
    // an allocation adds an entry; a wake frees the entry that passed the line
    if (e.event == 6 && (e.status == kLive || e.status == kQueued)) ++occupancy[e.slice];
    if (e.event == 6 && e.status == kWake) --occupancy[e.slice];
    if (e.event == 7) --occupancy[e.slice];
  }
  if (next < end) sample(end - next);
  if (out_of_range) fail("tracker occupancy leaves 0 to 64");

  // latency: responses to one side on one line follow that side's commands in order
  std::map<std::pair<int, uint32_t>, std::deque<std::pair<uint32_t, int>>> waiting;
  for (auto& e : events_) {
    auto key = std::make_pair(e.side, e.line);
    if (e.event == 1) {
      waiting[key].emplace_back(e.time, latency_class(e.side, e.opcode));
    } else if (e.event == 2) {
      auto& queue = waiting[key];
      if (queue.empty()) {
        ++unmatched_responses_;
        continue;
      }
      auto command = queue.front();
      queue.pop_front();
      if (command.second < 0) continue;
      uint32_t bin = std::min<uint32_t>((e.time - command.first) / 8, kLatencyBins - 1);
      add(kSlices * kOccupancyBins + command.second * kLatencyBins + bin, 1);
    }
  }
  unanswered_ = 0;
  for (auto& item : waiting) unanswered_ += item.second.size();
}

uint64_t Histograms::unanswered_commands() const { return unanswered_; }

uint32_t Histograms::word(int index) const {
  if (index < 0 || index >= kHistogramWords) return 0;
  return words_[index];
}

int Histograms::check_word(int index, uint32_t value) {
  if (index < 0 || index >= kHistogramWords)
    return fail("histogram word " + std::to_string(index) + " does not exist");
  if (!frozen_) return fail("histogram word " + std::to_string(index) + " checked before freeze");
  if (words_[index] == value) return 0;
  char text[160];
  if (index < kSlices * kOccupancyBins)
    snprintf(text, sizeof text, "occupancy slice %d bin %d", index / kOccupancyBins,
             index % kOccupancyBins);
  else
    snprintf(text, sizeof text, "latency class %d bin %d",
             (index - kSlices * kOccupancyBins) / kLatencyBins,
             (index - kSlices * kOccupancyBins) % kLatencyBins);
  return fail("word " + std::to_string(index) + " (" + text + ") is " + std::to_string(value) +
              ", model counts " + std::to_string(words_[index]));
}

}  // namespace ct_ref
