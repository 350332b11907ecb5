// Testbench state archive
#pragma once

#include <cstdint>
#include <cstring>
#include <deque>
#include <map>
#include <set>
#include <string>
#include <type_traits>
#include <utility>
#include <vector>

// One archive type writes and reads, so every class lists its members once
// in transfer() and the two directions cannot drift apart. Stream is a
// VerilatedSerialize for saving or a VerilatedDeserialize for restoring.
template <class Stream, bool Loading>
class StateArchive {
public:
    static constexpr bool loading = Loading;

    explicit StateArchive(Stream& stream) : stream_(stream) {}

    template <class... Items>
    void operator()(Items&... items) {
        (item(items), ...);
    }

private:
    template <class T, class = void>
    struct HasTransfer : std::false_type {};
    template <class T>
    struct HasTransfer<T, std::void_t<decltype(std::declval<T&>().transfer(std::declval<StateArchive&>()))>>
        : std::true_type {};

    void raw(void* data, size_t size) {
        if constexpr (Loading) stream_.read(data, size);
        else stream_.write(data, size);
    }

    // sizes travel as 64 bits, whatever the container uses
    size_t count(size_t size) {
        uint64_t value = size;
        raw(&value, sizeof value);
        return static_cast<size_t>(value);
    }

    template <class T>
    void item(T& value) {
        if constexpr (HasTransfer<T>::value) {
            value.transfer(*this);
        } else {
            static_assert(std::is_trivially_copyable<T>::value, "no transfer() for this type");
            raw(&value, sizeof value);
        }
    }

    void item(std::string& text) {
        text.resize(count(text.size()));
        if (!text.empty()) raw(&text[0], text.size());
    }

    template <class T>
    void item(std::vector<T>& values) {
        values.resize(count(values.size()));
        if constexpr (std::is_trivially_copyable<T>::value && !HasTransfer<T>::value) {
            if (!values.empty()) raw(values.data(), values.size() * sizeof(T));
        } else {
            for (auto& value : values) item(value);
        }
    }

    template <class T>
    void item(std::deque<T>& values) {
        values.resize(count(values.size()));
        for (auto& value : values) item(value);
    }

    template <class Key, class Value>
    void item(std::map<Key, Value>& values) {
        size_t size = count(values.size());
        if constexpr (Loading) {
            values.clear();
            for (size_t i = 0; i < size; ++i) {
                Key key{};
                Value value{};
                item(key);
                item(value);
                values.emplace(std::move(key), std::move(value));
            }
        } else {
            for (auto& entry : values) {
                Key key = entry.first;
                item(key);
                item(entry.second);
            }
        }
    }

    template <class Key>
    void item(std::set<Key>& values) {
        size_t size = count(values.size());
        if constexpr (Loading) {
            values.clear();
            for (size_t i = 0; i < size; ++i) {
                Key key{};
                item(key);
                values.insert(std::move(key));
            }
        } else {
            for (const auto& entry : values) {
                Key key = entry;
                item(key);
            }
        }
    }

    Stream& stream_;
};

// CRC-32 of a byte range, continued from an earlier value
inline uint32_t state_crc32(uint32_t crc, const uint8_t* data, size_t length) {
    static uint32_t table[256];
    static bool ready = false;
    if (!ready) {
        for (uint32_t i = 0; i < 256; ++i) {
            uint32_t c = i;
            for (int k = 0; k < 8; ++k) c = (c & 1) ? 0xEDB88320u ^ (c >> 1) : c >> 1;
            table[i] = c;
        }
        ready = true;
    }
    crc = ~crc;
    for (size_t i = 0; i < length; ++i) crc = table[(crc ^ data[i]) & 0xFF] ^ (crc >> 8);
    return ~crc;
}
